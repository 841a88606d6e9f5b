Alvine-EXP pipeline and internal buses
======================================

This part of the specification fixes the buses between the units of ``alvine_exp``, so
that each unit can be built and tested against them. Port behaviour is in the
interface document; this one covers what lies behind the ports.

Stages
------

A beat is accepted at edge E0 into the input register of ``exp_input``. It then moves
one stage an edge, without stalls after E1:

===== ============== ===================================================================
edge  unit           work
===== ============== ===================================================================
E0    exp_input      input register, 2-entry skid buffer, beat count, descriptor decode
E1    exp_swizzle    issue (the only stall point), allocation at the first pass, swizzle
                     and component drop: each thread's kept components on lanes 0 to n-1
E2    exp_packer     conversion, first half
E3    exp_packer     conversion, second half
E4    exp_compact    narrowing to the format's width, threads packed at S bytes
E5    exp_compact    rotation by whole entries into the 16-byte entry slots, merge of the
                     partial entry
E6    back end       channel register beside the banks, color queue, coalescer lines
E7    back end       the SRAM captures the write
===== ============== ===================================================================

A pass is one cycle of a beat through E1 to E7. A beat is one pass, or two passes when
it needs two cycles (8 lanes, or position, color or memory with S over 8). In a beat of
two passes, the first carries threads 0 and 1 and the second threads 2 and 3. A pass
therefore carries at most 64 bytes of packed data at 16 lanes (4 threads) and at most
32 bytes in two-pass beats. Because S is one of 1, 2, 3, 4, 6, 8, 12 or 16, a pass
touches at most four consecutive 16-byte entries (two for a position pass), so
entry ``e`` of a pass always travels in slot ``e mod 4``.

Resets inside the block
-----------------------

Internal resets are active high and synchronous (flops map to scan flops, which have
no reset pin).

================ ======== ==============================================================
signal           clock    meaning
================ ======== ==============================================================
core_rst_async_n clk      the reset synchronizer's output AND NOT ``core_rst_seen`` AND
                          NOT the drain's busy flop; low at once when ``rst_n`` or
                          ``por_n`` asserts, and gates ``rf_ready`` and
                          ``ring_req_ready`` at the port
core_rst         clk      NOT ``core_rst_async_n``: the core domain is in reset from the
                          assertion until 2 edges after the release, or until the AXI
                          drain ends if that is later. The ring's read side is reset
                          with the rest of the core.
core_rst_seen    clk      ``rst_n`` low, synchronized on both assertion and release
                          (plain 2-flop synchronizer); starts the drain
drain_rst        clk      ``por_n`` low, synchronized; clears the AXI side
fab_rst          hclk     ``hresetn`` low, synchronized
core_rst_fab     hclk     ``core_rst`` registered once in ``clk``, then through a plain
                          2-flop synchronizer; a core-domain access ends with ERROR
                          while it is high
================ ======== ==============================================================

The AHB slave's state, request, ``ahb_hreadyout`` and ``ahb_hresp`` flops are reset
synchronously from the ``hresetn`` port rather than from ``fab_rst``, so that the
address phase in the first cycle after release is captured. Its other flops with a
reset use ``fab_rst``. The core half of the register handshake is reset by ``core_rst`` alone
and drops its acknowledge when it sees the request fall, within 3 ``clk`` edges.

Clock gates
-----------

``clock_gate`` wraps the ICG cell and ORs its ``rst`` input into the enable, so that
registers with a reset see it. ``clock_gate_keep`` has no reset term and serves
registers that must hold their value through a reset (FIFO rows, the W holding
register, crossing data) or have no reset at all (pipeline data). Both take
``scan_en`` as the test enable.

Allocation (E1 to ``exp_sequencer``)
------------------------------------

==================== ===== =============================================================
signal               dir   meaning (direction seen from the sequencer)
==================== ===== =============================================================
alloc_req            in    E1 holds the first pass of an export and every other condition
                           for its issue is met
alloc_type[1:0]      in    descriptor type
alloc_entries[6:0]   in    4*S for parameter and position exports, 0 otherwise
alloc_illegal        in    the export is discarded
alloc_wave[5:0]      in    wavefront identifier
alloc_grant          out   combinational: queue entry and ring space available; with
                           alloc_req, the export is allocated at this edge and its first
                           pass issues
alloc_tag[4:0]       out   done-queue entry of the export (valid with alloc_grant)
alloc_base[10:0]     out   its first ring entry (valid with alloc_grant)
drop_done            in    registered pulse in the cycle after E1 takes the last beat
                           of a discarded export
drop_tag[4:0]        in
==================== ===== =============================================================

Back ends report completion to the sequencer:

==================== ===== =============================================================
ring_done            in    registered pulse in the cycle after the E7 write of the
                           export's last entry
ring_done_tag[4:0]   in
col_done             in    pulse: the export's last link word was sent
col_done_tag[4:0]    in
mem_done             in    registered pulse in the second cycle after the edge that
                           takes the export's last B response
mem_done_tag[4:0]    in
mem_done_error       in    one of its B responses was an error
==================== ===== =============================================================

Sequencer outputs are the done port (``done_*``), credit inputs ``cred_*``, and status
for the registers: ``open_count[5:0]``, ``param_free[11:0]``, ``pos_free[9:0]``,
``ev_done`` (pulse per reported export), ``ev_axi_err`` with ``ev_axi_wave[5:0]``
(pulse when a reported export had an AXI error) and ``ev_credit_err`` (pulse).

Back-end readiness at E1
------------------------

The color unit and the coalescer cannot stall the pipeline, so E1 reserves room before
it issues. Each gives a registered ``*_ready_e1`` (it can take one more pass, counting
the passes already issued) and counts the ``*_issue_e1`` pulses that E1 sends for each
pass of its type. Like ``alloc_grant``, an issue pulse is combinational and high in the
cycle that ends at the issue edge, and each pulse is matched by exactly one pass of that
type on the ``cp_*`` bus five edges later. Discarded exports send no pulses.

==================== ===== =============================================================
col_ready_e1         out   of ``exp_color``
col_issue_e1         in    to ``exp_color``: a color pass was issued at this edge
mem_ready_e1         out   of ``exp_coalesce``
mem_issue_e1         in    to ``exp_coalesce``: a memory pass was issued at this edge
==================== ===== =============================================================

The color unit keeps one row of its 4-word queue for every color pass from its issue
until the word is sent. The coalescer counts burst rows: a memory pass closes at most
two lines, but ``mem_ready_e1`` reserves three of the 64 rows for every memory pass
between E1 and the ``cp_*`` bus, as the protocol models do.

Packed pass bus (E5 out of ``exp_compact``)
-------------------------------------------

Registered outputs of ``exp_compact``, read by ``exp_ring``, ``exp_color`` and
``exp_coalesce``:

======================== =================================================================
signal                   meaning
======================== =================================================================
cp_valid                 a pass is present
cp_type[1:0]             descriptor type
cp_tag[4:0]              done-queue entry
cp_wave[5:0]             wavefront identifier
cp_target[2:0]           render target
cp_addr[31:0]            memory address of thread 0 of the export
cp_first                 first pass of the export
cp_last                  last pass of the export
cp_slot_valid[3:0]       slot j carries an entry
cp_slot_entry[j][10:0]   entry index: the ring entry for parameter and position passes
                         (allocation base plus offset, modulo the ring size), the entry
                         offset within the export (0 to 63) for color and memory
cp_slot_data[j][127:0]   every byte of the entry written so far by this export
                         (bytes not yet written are 0)
cp_slot_full[3:0]        the entry holds all 16 bytes after this pass
cp_slot_strb[j][15:0]    byte i belongs to an active thread (memory strobes)
======================== =================================================================

The slot buses are flattened in ports: ``cp_slot_entry[43:0]`` is slot j in
``[11j +: 11]``, ``cp_slot_data[511:0]`` in ``[128j +: 128]``,
``cp_slot_strb[63:0]`` in ``[16j +: 16]``.

A ring back end writes every valid slot (the macros have no byte mask, so a partial
entry is written whole and written again when it fills). The color unit forms word k
from entries 2k and 2k+1 once both are full. The coalescer takes full entries only, with
their strobes. On the last pass every entry of the export is full.

On the read side, ``exp_ring`` holds a request at the head of a two-entry queue until
no write holds either bank of its even pair. Each bank channel registers its bank's
read word one edge after the read, and the 256-bit word is formed from those channel
registers a cycle later, into the output register or, while the reader stalls, a
three-word skid buffer. A request is thus answered 3 edges after it is taken when its
banks are free, and requests can follow each other every cycle.

Register side (``exp_regs``)
----------------------------

Core-domain inputs of ``exp_regs``: from ``exp_input``, ``ev_desc_err`` and
``ev_last_err`` (pulses one edge after the beat that raises them) with
``ev_front_wave[5:0]``, the export's wave for both; from
``exp_sequencer``, ``ev_axi_err`` with ``ev_axi_wave[5:0]``, ``ev_done``,
``open_count[5:0]``, ``param_free[11:0]`` and ``pos_free[9:0]``; ``ev_credit_err``
(pulse, from the sequencer or the color unit). When errors of several kinds arrive at
once, ``ERR_WAVE`` takes DESC first, then LAST, then AXI. Core-domain output:
``ctrl_enable``.
