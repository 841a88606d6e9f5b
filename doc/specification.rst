Alvine-EXP specification
========================

Alvine-EXP is the export unit of one shader engine. The shader ALUs hand it vec4 FP32
registers, four threads to a 512-bit beat, and it delivers them to one of four places:
the parameter ring or the position ring, which primitive setup reads, the color link to
the render backend, or L2 as AXI4 write bursts (memory exports). On the way every
thread's components are swizzled, converted to the export's format and packed, so that
an export of 64 threads becomes a packed image of 64*S bytes, where S is the number of
packed bytes per thread (1 to 16). The export sequencer allocates ring space against
the readers' credits and reports each export as done, in the order in which the
exports were accepted.

The block runs on the shader core clock ``clk`` (1.0 GHz), except the AHB-Lite
register slave, which runs on the fabric clock ``hclk`` (400 MHz, asynchronous to
``clk``). It is implemented flat, as the single level ``alvine_exp`` in ASAP7, so
flat timing across a hierarchy does not apply to it. The ports, the descriptor, the
registers and the ordering and reset rules that a testbench checks are given in
*Alvine-EXP interface*. The stages and the buses between the units are given in
*Alvine-EXP pipeline and internal buses*. This document explains how the block is
built and derives the sizes and margins that make it fit.

Units
-----

==================== ============================ ===========================================
unit                 module                       work
==================== ============================ ===========================================
Input stage          ``exp_input``                input register and 2-entry skid buffer,
                                                  beat count, descriptor decode, ``rf_ready``
Export sequencer     ``exp_sequencer``            one-cycle ring allocation, credit counters,
                                                  32-entry done queue
Swizzle crossbar     ``exp_swizzle``              per thread, each output component picks x,
                                                  y, z, w, 0.0 or 1.0
Format packer        ``exp_packer``               ``PACK_LANES`` converters (16 planned, 8
                                                  accepted), two stages
Compaction           ``exp_compact``              drops unkept components, packs threads,
                                                  aligns to 16-byte entry slots
Ring write and read  ``exp_ring``, 10 ring banks  bank writes, 256-bit read port of even
                                                  entry pairs
Color output         ``exp_color``                4-entry queue, 8 link credits
Burst coalescer      ``exp_coalesce``, 2 burst    two open 64-byte lines, 64-burst store,
                     RAMs                         AXI4 write master with the reset drain
Registers            ``exp_regs``                 AHB-Lite slave on ``hclk``, crossings to
                                                  ``clk``
==================== ============================ ===========================================

A beat is accepted at edge E0 and moves one stage an edge without stalls after E1:
E1 swizzles (and allocates ring space for the first beat of an export), E2 and E3
convert, E4 and E5 compact and align, E6 is the channel register beside the banks and
the SRAM captures the write at E7. E1 is the only stall point. Parameter beats pass in
one cycle. A beat that carries more than 32 bytes to the position ring, the color link
or L2 (FP32 with three or four kept components), and every beat at 8 lanes, takes two
passes. ``rf_ready`` then drops for the next edge, so the next beat never waits at E1.

A partial ring entry is written as soon as it reaches its channel and written again,
whole, when a later beat fills it, so no byte waits for a later beat. The color unit
and the coalescer report their room to E1 ahead of time (``col_ready_e1``,
``mem_ready_e1``), so nothing after E1 has to stall.

Memories
--------

======================================= =================== ============== =======================================
instances                               macro               size (um)      use
======================================= =================== ============== =======================================
``u_ring.u_param_bank0`` to ``7``       ``fakeram_256x128`` 16.72 x 84.0   parameter ring, 2,048 entries of 16
                                                                           bytes
``u_ring.u_pos_bank0``, ``1``           ``fakeram_256x128`` 16.72 x 84.0   position ring, 512 entries
``u_coalesce.u_burst_ram0``, ``1``      ``fakeram7_64x256`` 33.25 x 46.8   burst store, 64 lines of 64 bytes
======================================= =================== ============== =======================================

Parameter entry e is held in bank e mod 8 at row e div 8, and position entry e in bank
e mod 2 at row e div 2. An export of size S takes 4*S consecutive entries, which is
always a whole number of four-entry granules, so the allocation pointer stays a
multiple of 4. Entry e of a pass travels in slot e mod 4, so slot j always lands in
bank j or j+4, and those two banks share one pin channel. A read names an even entry
index, so both banks of a read lie in one granule.

The macros have no write mask, so a partial entry is written whole with the bytes it
has so far. The kit's ring macro model ORs each write into the old word, and the burst
RAM ships only an empty stub, so the project has its own overwriting model of each
behind its wrapper. All macro views are typical only. Timing through them carries a
10% derate, and figures that rest on them are marked as estimates below.

Worked example. A parameter export of FP16 x, y and z (S = 6, a 384-byte image, 24
entries) is allocated when the ring pointer stands at 2,040. Its ``done_base`` is
2,040, and entry k of the export lands in ring entry (2,040 + k) mod 2,048:

========== ============ ============ =====================================================
entry k    ring entry   bank, row    written by
========== ============ ============ =====================================================
0          2,040        0, 255       beat 0 (bytes 0 to 15, full)
1          2,041        1, 255       beat 0 (bytes 16 to 23, partial), again by beat 1
2          2,042        2, 255       beat 1
3          2,043        3, 255       beat 2
4          2,044        4, 255       beat 2 (partial), again by beat 3
7          2,047        7, 255       beat 4 (partial), again by beat 5
8          0            0, 0         beat 5
23         15           7, 1         beat 15
========== ============ ============ =====================================================

Each beat adds 24 bytes, so every second beat leaves an entry half full and the next
one completes it. Thread 5 occupies image bytes 30 to 35: its x component ends entry 1
and its y and z components start entry 2 (bank 2, row 255). The allocation pointer then
stands at 16, and primitive setup reads the export as the pairs 2,040, 2,042, 2,044,
2,046, 0, ... 14, and returns 24 credits.

The burst store keeps bytes 0 to 31 of each line in RAM 0 and bytes 32 to 63 in RAM 1.
A line is written to both RAMs in one cycle when it closes, and a burst is read from
both in one cycle into the W holding register, so writes and reads alternate without
collisions. The strobes and addresses of the 64 stored bursts are held in flops.

Sizes and margins
-----------------

Cells. The estimate is built from the flops that each unit must hold, at 0.3645 um2 a
scan flop (``SDFHx1``) and about 0.10 um2 for other cells. Every figure in the table
is an estimate until the first synthesis.

=================== ======== ============ ========= =================================================
unit                flops    other cells  total     main flops
=================== ======== ============ ========= =================================================
``exp_input``       1,750    1,250        3,000     input register and two skid entries of 579 bits
``exp_sequencer``   750      750          1,500     32 done-queue entries, pointers, credit counters
``exp_swizzle``     550      1,450        2,000     E1 register
``exp_packer``      1,050    12,950       14,000    16 converters, E2 and E3 registers
``exp_compact``     1,700    3,800        5,500     E4 and E5 registers, partial-entry holding
``exp_ring``        1,600    3,400        5,000     channel write registers, read registers, response
``exp_color``       1,300    900          2,200     4 x 256-bit queue, word assembly
``exp_coalesce``    8,500    3,500        12,000    64 x 98-bit address and strobe FIFO, two lines
``exp_regs``        450      1,050        1,500     registers and crossings
repeaters           0        1,500        1,500     512-bit input and four 128-bit slot buses
total               17,650   30,550       48,200
=================== ======== ============ ========= =================================================

At 8 lanes the packer shrinks to about 7,500 cells and the block to about 41,700, so
16 lanes is nearest the planned 50,000 and stays the plan until the first synthesis
sets ``PACK_LANES``. Hold buffers are counted on top once the clock tree exists.

Area and outline. The cells take 17,650 x 0.3645 + 30,550 x 0.10 = 9,490 um2, grown by
15% for the clock tree and timing repair to about 10,900 um2. The ten ring banks take
10 x 16.72 x 84.0 = 14,045 um2 and the two burst RAMs 2 x 33.25 x 46.8 = 3,112 um2, so
17,157 um2 in all. At 56% utilization (cells, taps and macros over the core) the core
needs (10,900 + 17,157) / 0.56 = 50,100 um2, which is 274 x 183 um as a 3:2 rectangle.
The outline is 275 x 183 um (55.8%), to be set again from the first placed cell area.
Standard cells then fill about a third of the area left beside the macros.

Port budgets. Each budget is the external delay at the port. What remains of the cycle
after the setup uncertainty is what the block may spend between the port and its flop.

============================== ====== ============= ============ ==================================
ports                          clock  delay (ps)    left (ps)    at the port
============================== ====== ============= ============ ==================================
``rf_`` inputs, base           clk    400           570          ready decode, about 4 gates
``rf_`` inputs, ECO            clk    500           470          the same, about 440 ps after
                                                                 setup
``rf_ready``                   clk    400           570          flop, reset gate, buffer
``ring_``, ``done_``,          clk    450           520          flop and buffer; ``ring_rsp_ready``
``cred_``, ``col_``                                              drives a load-enable tree
``axi_`` inputs                clk    400           570          ready trees, about 170 ps
``axi_`` outputs, base         clk    400           570          flop and buffer
``axi_`` outputs, ECO          clk    500           470          flop and buffer at the east edge
``ahb_``                       hclk   1,000         1,425        HREADYOUT and HRESP decode
============================== ====== ============= ============ ==================================

An output spends the clock insertion delay (about 200 ps, estimate until the clock tree
is built), the flop's clock-to-output (about 60 ps at SS) and one buffer with its wire
(about 50 ps), about 310 ps against at least 470 ps. An input keeps the rest of the
cycle for a few gates and the flop's setup. The exceptions are the ready inputs of the
block's own outputs, which drive their output registers' load enables through a buffer
tree, and the reset gating of ``rf_ready`` and ``ring_req_ready``. The scan ports get
20% of the 5 ns shift period.

Commit latency. The requirement allows 8 cycles from an accepted beat to its committed
ring write without contention.

================================================ =========================
event                                            edge after acceptance
================================================ =========================
beat taken into the input register (E0)          0
issue at E1, allocation for a first beat         1
conversion (E2, E3), compaction (E4, E5)         2 to 5
channel register (E6)                            6
SRAM write of a one-pass beat (E7)               7
SRAM write of the second pass of a two-pass beat 8
================================================ =========================

A beat that follows a two-pass beat is accepted 2 edges after it at the earliest, and
E1 is then free, so it too commits at 7 and 8 edges after its own acceptance. A partial
entry is committed by the beat that brings its bytes, so the limit holds for every S.

Throughput. At 16 lanes a parameter beat is one pass, so a 64-thread parameter export
takes 16 cycles, and allocation (free entries minus 4*S, compare, pointer update, all
from registers) lets the next export issue in the cycle after. At 8 lanes every beat
takes two passes and an export takes 32 cycles. The bench figure
``param_export_cycles * packer_lanes / 256`` is 1.0 either way, which is the limit.
The ring holds 32 FP32 vec4 exports of 64 entries, as many as the done queue, so a
back-to-back run of 32 exports needs no credits.

AXI rate. The W channel moves 32 bytes a cycle, one 64-byte burst every 2 cycles. An
aligned FP32 vec4 memory export is 16 lines and 32 W beats, and its 16 two-pass beats
take 32 cycles at the input, so L2 keeps pace when it does not stall. The burst store
sees one line written and one burst read every 2 cycles, in alternate cycles. An
unaligned export of the same size touches 17 lines (34 W cycles), so a stream of them
runs at 16/17 of the input rate, the difference being taken up by ``mem_ready_e1``.

Read wait. FP32 vec4 parameter exports at full rate write four entries a cycle from a
granule boundary, so they occupy banks 0 to 3 and banks 4 to 7 in alternate cycles. An
even pair lies within one of these halves, so it is free every second cycle and a read
waits at most one cycle for its banks, inside the 2 cycles that the interface allows.

Floorplan
---------

The outline is 275 x 183 um, with the long edges north and south. Signals are routed
on M1 to M7, and M8 and M9 carry the top's power straps only.

::

   north:  AHB  done  credits      ring read port                       (hclk)
   +-------------------------------------------------------------------------+
   |  read-port strip: read muxes and output registers (14 um)         |     |
   | [P0|ch|P4] [P1|ch|P5] [Q0|ch|Q1] [P2|ch|P6] [P3|ch|P7]   84 um    |color|-> color link
   |-------------------------------------------------------------------|     |
   | input, sequencer | swizzle | packer | compaction    | coalescer   |     |
   | (clk, rf_ pins)  |         |        | reduced       |             |     |   (ECO: AXI)
   | regs             |         |        | density       | [B0|ch|B1]  |     |
   +-------------------------------------------------------------------------+
   south:  scan                                        AXI4 (east half)

The ten ring banks stand in one row under a 14 um read-port strip along the north
edge, as five mirrored pairs whose pins (all on the macros' west edge, M4) face a
shared 15 um channel. A pair is 48.4 um wide. The row starts 4 um from the west edge,
with 3 um gaps between the pairs that are kept free of cells and carry routing only,
so it ends 258 um from the west edge and leaves a 17 um column along the east edge.
Each channel holds its pair's write and read registers, and the slot bus for its two
banks rises into it from the south. The position banks take the middle pair, nearest
the compaction. The ring read port's pins lie over the row, above the read-port strip.
The macros block M1 to M4 only, so the done, credit and AHB signals cross the row on
M5 to M7 to their pins at the west end of the north edge. The done and credit port
registers sit at the west end of the read-port strip, under their pins, and the
register slave sits beside the sequencer, where the 1 ns AHB budget leaves ample time
for the wires across the row.

The data flow runs west to east through the lower 85 um. The color queue and the
color link's port registers take the east column beside the bank row. The burst RAMs
stand mirrored about their own 15 um channel in the south-east corner, about 10 um
from the south edge and from the east column, so that the AXI port registers between
them and the edges reach the south pins now and the east pins after the ECO without
moving far from their clock leaves. The compaction crossbar, where the 512-bit data
fans out to the slot buses and congestion is expected, is placed in a region of about
60 x 70 um held to a placement density of about 30%, against nearly 60% in the rest of
the lower half.

Pins are placed on the edges that the requirements give, at a pitch of five M4 or M5
tracks (0.24 um):

======= =============================================== ====== ===============
edge    groups                                          pins   span (um)
======= =============================================== ====== ===============
west    ``rf_``, ``clk``, ``rst_n``, ``por_n``          584    140 of 183
north   ``ring_``, ``done_``, ``cred_``, ``ahb_``,      391    94 of 275
        ``hclk``, ``hresetn``
east    ``col_``                                        268    64 of 183
south   ``axi_`` (east half), ``scan_`` (west half)     375    90 of 275
======= =============================================== ====== ===============

The color link takes the north part of the east edge, beside the bank row. Below it
the east edge keeps room for the 342 AXI pins, so after the ECO the east edge carries
610 pins over 146 um.

The I/O ECO moves the AXI pins to the east edge with a 500 ps output budget and raises
the register-file input delay to 500 ps, with the clock tree frozen. About 340 AXI port
registers and their buffers move (estimate about 700 instances), within the 3% limit of
about 1,450 instances.

Clocking and scan
-----------------

``clk`` enters at the west edge centre and ``hclk`` at the north edge. The ``clk`` tree
runs along the lower half and rises into each bank channel. The SRAM clock pins hang
on the tree a level or two above the leaves of their channel registers, so the macros
are clocked about 30 ps early. The write hold of the macro views is 50 ps, which with
the 8 ps uncertainty and the 10% derate asks for 63 ps at the SRAM pin. A channel flop
gives 42 to 47 ps of clock-to-output at FF, so with the early SRAM clock every one of
the 1,908 SRAM inputs meets hold with about 9 ps to spare and few hold buffers are
needed (estimate, typical-only SRAM views). The read path gives up nothing: the macro's
218 ps access time (240 ps derated) starts 30 ps early, which leaves over 600 ps for
the read muxes and wires (estimate, typical-only SRAM views).

Clock gates are the kit's ICG behind two wrappers. ``clock_gate`` ORs the synchronized
reset into its enable, so registers behind it see their reset even when their own
enable is idle. ``clock_gate_keep`` has no reset term and serves registers that must
hold their value through a reset (burst FIFO rows, the W holding register, crossing
data) or have no reset at all (pipeline data). Both take ``scan_en`` as the test
enable.

Full scan uses 16 chains, stitched by location after global placement. Chain 15 holds
the ``hclk`` flops and chains 0 to 14 the ``clk`` flops, about 1,150 each. Reset
synchronizers and the first stage of every synchronizer stay off the chains. In scan
shift both clocks run at 5 ns, and case analysis holds ``scan_en`` at 1 and every
reset inactive.

Resets
------

Each of the three resets is asserted asynchronously and released through a two-stage
reset synchronizer in its own domain, which asserts its output at once and releases it
at the second edge after the port rises. Flops reset synchronously from these outputs,
so they run again from the third edge. Each domain also sees the other's reset through
a plain two-flop synchronizer: ``core_rst_fab`` is ``core_rst`` sampled by ``hclk`` and
``fab_rst_core`` is ``fab_rst`` sampled by ``clk``. The signals are listed in
*Alvine-EXP pipeline and internal buses*, section Resets inside the block.

=========== ===================================== ======================================== ==================================
reset       resets                                keeps                                    ports while in reset
=========== ===================================== ======================================== ==================================
``rst_n``   the core domain: input, pipeline,     ring and burst RAM contents, crossing    ``rf_ready`` and ``ring_req_ready``
            sequencer, ring read side, color      data, the AXI write side (it drains),    low at once; ``done_valid``,
            unit, coalescer lines, ``CTRL``,      the fabric domain                        ``ring_rsp_valid``, ``col_valid``
            ``ERR``, counters, core half of the                                            low from the first edge; AXI
            crossings                                                                      finishes its owed bursts
``por_n``   as ``rst_n``, and the AXI write side  the RAM contents, the fabric domain      also ``axi_awvalid``,
                                                                                           ``axi_wvalid`` low from the first
                                                                                           edge
``hresetn`` the AHB slave and the fabric half of  the core domain, which keeps running;    ``ahb_hreadyout`` high, OKAY
            the crossings                         ``CTRL`` keeps its value
=========== ===================================== ======================================== ==================================

While the core domain is in reset, an AHB access to one of its registers ends with an
ERROR response and ``ID`` still answers. Credits that arrive during a core reset are
dropped, which is safe because ``rst_n`` also resets primitive setup and the color-link
receiver. No port takes a transfer while the logic behind it is in reset: the two
ready outputs are gated by the asynchronously asserted reset at the port buffer, the
valid outputs are cleared, and the AXI side is not in reset while it drains.

Register crossings. Each access to a core-domain register is a four-phase handshake.
The fabric side loads the address and write data into holding registers, then raises
a request flop. The core side sees the request through a two-flop synchronizer,
performs the access in one edge, loads the read data into its own holding register
and raises an acknowledge. The fabric side sees the acknowledge through a two-flop
synchronizer, ends the transfer and drops the request, and the core side drops the
acknowledge when it sees the request low. A new request waits until the acknowledge
is seen low. The holding registers are not reset. Each half clears its request or
acknowledge flop directly from its own reset and from the copy of the other domain's
reset, with no further register stage, because the minimum lengths below count on it.
Since a falling request is never a new access, a write caught by a reset is either
performed whole or not at all.

Minimum lengths. Times run from the assertion of the reset at t = 0. The capture
window of a synchronizer flop is w, a few tens of ps, and a flop's clock-to-output
plus setup is about 0.1 ns at SS.

* ``rst_n``. ``core_rst`` rises at once. The first flop of ``core_rst_fab`` captures it
  at an ``hclk`` edge no later than 2.5 ns + w, its output follows at the next edge
  (5 ns + w) and the fabric half clears its request at the edge after (7.5 ns + w).
  After ``rst_n`` rises at t = L, the core half runs from the third ``clk`` edge, where
  it reads the request as its synchronizer sampled it at the first edge after L. So L
  must exceed 7.5 ns + w + 0.1 ns, about 7.6 ns. The minimum of 8 ``clk`` cycles
  (8.0 ns) leaves 0.4 ns. Three ``hclk`` cycles (7.5 ns) alone would be too short.
  The same length lets ``core_rst_seen`` catch the reset for the drain (one ``clk``
  period), and ``core_rst``, which lasts at least L + 1 ns, spans an ``hclk`` period
  as a plain synchronizer needs.
* ``por_n``. It reaches ``core_rst`` and the fabric copy exactly as ``rst_n`` does, so
  its minimum is also 8 ``clk`` cycles. ``drain_rst`` needs one edge of it.
* ``hresetn``. ``fab_rst`` rises at once and the fabric half clears its request at the
  first ``hclk`` edge (2.5 ns). ``fab_rst_core`` rises within 2 ns + w and the core half
  clears its acknowledge at the next edge (3 ns + w). After ``hresetn`` rises at t = L,
  the fabric half runs from its third ``hclk`` edge and reads the acknowledge as sampled
  at the first edge after L, so L must exceed 3 ns + w + 0.1 ns, about 3.1 ns. The
  minimum of 2 ``hclk`` cycles (5 ns) leaves 1.9 ns, and ``fab_rst`` lasts at least
  7.5 ns, far more than the ``clk`` period that ``fab_rst_core`` needs.

Every other flop sees its reset at every edge from the assertion to the release, at
least 9 edges of ``clk`` or 3 of ``hclk``, and one is enough for each of them. The
clocks must run while a reset is held.

AXI reset drain. L2 is not reset with ``rst_n``, so the AXI side finishes every burst
that it owes before the core domain leaves reset. A burst is owed once its AW or its
first W beat has been offered. Its AW stays offered until accepted, its W beats are
sent from the burst store, and its B response is taken with ``axi_bready`` high.
Bursts that sit in the store but were never offered are dropped. ``core_rst`` is held
until the last owed B response has been taken, and ``rf_ready`` and ``ring_req_ready``
stay low until then. The drain starts from ``core_rst_seen``, a copy of ``rst_n``
synchronized on both its assertion and its release, so that the drain's state machine
never samples an asynchronously asserted reset. The drain's own state is cleared only
by the power-on reset ``por_n``, which the chip asserts with L2's reset, because at
power-up that state is random and there is nothing to drain. The burst FIFO rows, the
W holding register and the crossing data sit behind ``clock_gate_keep``, so the gate
forced open by a reset does not overwrite data that the drain must still send.

AHB after ``hresetn``. The address-phase capture of the slave is qualified by the
``hresetn`` port rather than by the synchronized ``fab_rst``, so a transfer whose
address phase ends in the first ``hclk`` cycle after release is taken. ``ahb_hreadyout``
is then held low in its data phase until ``fab_rst`` ends, two edges later.

Done order and credits
----------------------

Wavefront age is the order in which the shader sequencer issues exports to this
block, oldest wavefront first. Acceptance order is therefore age order, and the block
carries no age of its own. The done queue is a FIFO of 32 entries, filled at
allocation and emptied from the head, so an export that finishes early (a parameter
export behind a memory export waiting for B responses, for example) waits for every
older one.

Ring space is allocated in acceptance order, so entries are allocated in age order and
a reader, which reads only exports that are done, frees them in that order. Credits
are plain counts, and a count always frees the oldest allocated entries. A done out of
age order could let a reader free entries of a younger export while an older one still
owns the entries before them, but with exports accepted in age order and reported in
acceptance order that collision cannot arise at the ports as specified. Credits that
would push the free count above the ring size saturate it and set ``ERR.CREDIT``.

Reference model
---------------

The reference model in ``model/`` follows the block at transaction level: ring
allocation and contents with credits, color-link words and credits, AXI bursts with
their strobes, done order and fields, and the registers as the AHB side sees them. It
converts in integer arithmetic, bit for bit as *Alvine-EXP interface*, section
Conversion rules, says. It has no notion of cycles, so the testbench tells it when a
first beat was accepted, when credits and B responses arrive, and which bursts had
been offered when a core reset asserted. Its tests run with pytest or as
``python3 tests/test_model.py``.

Note that in the normalized formats the only input that falls exactly halfway between
two codes is 0.5 (or -0.5), and its result, 128 for UNORM8 for example, is the same
whether ties go to even or away from zero. Ties to even can only be told apart in
FP16.
