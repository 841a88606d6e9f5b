Alvine-EXP interface
====================

This document gives every port and register of ``alvine_exp`` and the rules that a
testbench checks at them. Times are in ``clk`` cycles unless stated. "Edge" means a
rising edge of the port's clock. A transfer on a valid/ready port happens at an edge
where both are high.

Clocks and resets
-----------------

=========== ===== =========================================================================
port        dir   description
=========== ===== =========================================================================
clk         in    core clock, 1.0 GHz, or 1.1 GHz in the faster grade of release 3.0 (5 ns in
                  scan shift)
rst_n       in    core reset, active low, asserted asynchronously
por_n       in    power-on reset of the core domain, active low, asserted asynchronously,
                  together with the reset of L2
hclk        in    fabric clock, 400 MHz, asynchronous to ``clk`` (5 ns in scan shift); the
                  1.1 GHz grade is signed off with it at up to 440 MHz
hresetn     in    fabric reset, active low, asserted asynchronously
=========== ===== =========================================================================

Minimum reset lengths, measured at the port from the assertion to the release:

=========== ========================= =======================================================
reset       minimum length            reason
=========== ========================= =======================================================
rst_n       8 ``clk`` cycles and at   the fabric side's synchronizer must catch the core
            least one ``hclk`` period reset, which needs a pulse longer than one ``hclk``
                                      period
por_n       as ``rst_n``              as ``rst_n``; also clears the AXI drain state
hresetn     2 ``hclk`` cycles         the core side must drop its acknowledge first, which
                                      takes up to 3.1 ns after the first ``hclk`` edge in
                                      reset (2.9 ns with the 1.1 GHz ``clk``)
=========== ========================= =======================================================

What each reset does:

* ``rst_n`` low: the core domain is reset except the AXI write side, which finishes
  every burst that it has started (see AXI reset drain). ``rf_ready`` and
  ``ring_req_ready`` fall in the same cycle as ``rst_n`` (combinationally), so no beat or
  read request is taken on the edge where reset asserts. ``done_valid``,
  ``ring_rsp_valid`` and ``col_valid`` are low from the first edge in reset. Ring
  contents are not cleared, but every ring pointer and credit counter is: the free count
  is 2,048 parameter and 512 position entries after reset, and the color link has 8
  credits. Register ``CTRL`` returns to its reset value.
* After ``rst_n`` rises, ``ring_req_ready`` rises at the second ``clk`` edge and
  ``rf_ready`` at the third. When the reset ends with an AXI drain, ``ring_req_ready``
  rises at the first and ``rf_ready`` at the second edge after the edge that takes the
  last B response. The first beat may be offered at any time, and it is accepted on
  the first edge where ``rf_ready`` is high.
* ``por_n`` low: as ``rst_n``, and the AXI write side is also cleared at once:
  ``axi_awvalid`` and ``axi_wvalid`` are low from the assertion of ``por_n``, whether
  ``clk`` runs or not, and no B response is awaited (release 1.1; in release 1.0 they
  fall at the first edge in reset). L2's reset must be asserted no later than
  ``por_n`` and released no earlier, so that L2 never sees a valid fall without a
  handshake. ``por_n`` is the chip's power-on reset: primitive setup and the color-link
  receiver are reset with it, and it must also be asserted, for its minimum length,
  after scan shift and before functional traffic, because the AXI write side is
  cleared only by ``por_n``.
* ``hresetn`` low: the AHB-Lite slave is reset. ``ahb_hreadyout`` and ``ahb_hresp`` are
  flops, high and OKAY from the first ``hclk`` edge after ``hresetn`` falls for as long
  as ``hresetn`` is low. A register write in flight to the core domain is either
  completed or not performed, never performed in part. ``hresetn`` must also be
  asserted, for its minimum length, after scan shift and before functional traffic,
  because the ``hclk`` chain leaves the slave's state as random as at power-up.
* The core domain is in reset from the assertion of ``rst_n`` or ``por_n`` until 2
  ``clk`` edges after its release, or until the end of the AXI drain if that is later.
  An AHB access to a core-domain register whose address phase ends while the core
  domain is in reset ends with an ERROR response. So may an access that is under way
  when the core reset asserts, or whose address phase ends within 4 ``hclk`` cycles
  after the core domain leaves reset, because the fabric side sees the core reset
  through a register and a synchronizer. Every other access is performed. An access
  that ends with ERROR has no effect: a write that reached the core domain before the
  reset is cleared by it. While the fabric domain is in reset, the core domain keeps
  working.
* An AHB transfer whose address phase ends in the first or second ``hclk`` cycle after
  ``hresetn`` rises is performed. The slave holds ``ahb_hreadyout`` low in its data
  phase for two or one edges, until its internal reset has ended, and then answers as
  usual (an ``ID`` read waits these edges as well).

Register-file input (west edge, ``clk``)
----------------------------------------

=============== ===== =============================================================
port            dir   description
=============== ===== =============================================================
rf_valid        in    a beat is offered
rf_ready        out   the block takes the beat at this edge
rf_data[511:0]  in    four threads' vec4 FP32: thread t, component c (x, y, z, w
                      = 0..3) in bits [(4t+c)*32 +: 32]
rf_desc[61:0]   in    export descriptor, equal on all 16 beats of an export
rf_mask[3:0]    in    thread t is active in this beat
rf_last         in    this is the sixteenth beat of its export
=============== ===== =============================================================

Every export is 16 beats (64 threads, beat b holds threads 4b to 4b+3). The block counts
beats itself. The descriptor is taken from the first beat. The descriptor of later
beats is read only to decide ``rf_ready`` (see below) and is otherwise ignored, so a
sender that changes it in mid-export loses nothing, but the 8-cycle latency below is
then not guaranteed. If ``rf_last`` differs from the block's count (high on another
beat, or low on the sixteenth), ``ERR.LAST`` is set and the count governs.

Once ``rf_valid`` is high it stays high, with the same beat, until the beat is taken.
Only a core reset, which also resets the shader sequencer, may withdraw it.

Descriptor fields:

========= ====== ================================================================
bits      field  meaning
========= ====== ================================================================
1:0       type   0 parameter, 1 position, 2 color, 3 memory
7:2       wave   wavefront identifier, returned on ``done_wave`` and ``col_wave``
19:8      swz    output component i selects ``swz[3i+2:3i]``: 0 x, 1 y, 2 z, 3 w,
                 4 constant 0.0, 5 constant 1.0; 6 and 7 are illegal
22:20     fmt    0 FP32, 1 FP16, 2 UNORM16, 3 SNORM16, 4 UNORM8, 5 SNORM8;
                 6 and 7 are illegal
26:23     cmask  output component i is kept; 0 is illegal
29:27     target render target, returned on ``col_target``; read for color exports only
61:30     addr   byte address of thread 0 for memory exports; ``addr[1:0]`` must
                 be 0; read for memory exports only
========= ====== ================================================================

An export with an illegal field (swizzle selector 6 or 7 on any component, whether kept
or not, format 6 or 7, component mask 0, or a memory address with ``addr[1:0]`` not 0)
is accepted beat by beat at one beat an edge, whatever its type, and discarded. It allocates no
ring space and writes nothing. Its done is reported in order with ``done_error`` high,
and ``ERR.DESC`` is set.

Packing. Each thread's kept components, in component order, are converted to the
format and packed into S bytes, where S is the number of kept components times 4 (FP32),
2 (FP16, UNORM16, SNORM16) or 1 (UNORM8, SNORM8). S is one of 1, 2, 3, 4, 6, 8, 12 or
16. Thread n of the export (n = 0 to 63) occupies bytes n*S to n*S+S-1 of the export's
packed image of 64*S bytes. Components are stored little endian. ``rf_mask`` affects
memory exports only, and ring entries and color words hold every thread's bytes.

Throughput. The block can take one beat an edge. After a beat that needs two cycles
downstream, ``rf_ready`` is low for the next edge. A beat needs two cycles when the
packer has 8 lanes, or when the type is position, color or memory and S is over 8
(FP32 with 3 or 4 kept components). A beat of a discarded export never needs two
cycles, because the next state of ``rf_ready`` decodes every illegal field from the
port as well. ``rf_ready`` is also low when the input skid buffer is full, while reset
is active, and while ``CTRL.ENABLE`` is 0 at the start of an export. ``rf_ready`` never
depends combinationally on ``rf_valid`` except through the reset gating.

Latency. Without contention, the last byte of a parameter or position beat is written to
its ring bank at most 8 edges after the beat is accepted (the write is visible on the
read port to a request made after that edge). Contention means: ring space or done
queue entries not available for the export's first beat, a full skid buffer, or a
color or memory back end that is full. Note that the port can take the first beat of an
export, and more beats until the skid buffer is full, before the export's ring space is
allocated. Such beats are accepted but not yet written, so the export's entries hold
the previous lap's data until the allocation.

Conversion rules
~~~~~~~~~~~~~~~~

Input NaN is any FP32 with exponent 255 and a nonzero fraction.

* FP32: bits are passed unchanged, NaN included.
* FP16: round to nearest, ties to even. Values whose magnitude rounds to 65520 or more
  become infinity of their sign. FP32 infinities give FP16 infinities. A NaN gives the
  FP16 quiet NaN 0x7E00 with the input's sign. Results below the FP16 normal range are
  rounded to FP16 denormals (to nearest even), and to signed zero when they round to 0.
  FP32 denormal inputs convert as their value (which always gives a signed zero).
* UNORM16 and UNORM8: the value is clamped to [0.0, 1.0] and the result is
  round(v * M), M = 65535 or 255, to nearest even. NaN gives 0. Negative values
  (-0.0 included) and negative infinity give 0, positive infinity gives M.
* SNORM16 and SNORM8: clamped to [-1.0, 1.0], result round(v * M), M = 32767 or 127,
  to nearest even, as two's complement. NaN gives 0. Infinities give M or -M. -M-1 is
  never produced.
* Denormal FP32 inputs are taken at their value in every format (they give 0 in every
  normalized format).

Ring read port (north edge, ``clk``)
------------------------------------

====================== ===== ====================================================
port                   dir   description
====================== ===== ====================================================
ring_req_valid         in    a read request is offered
ring_req_ready         out   the request is taken at this edge
ring_req_pos           in    0 parameter ring, 1 position ring
ring_req_index[10:0]   in    even entry index; bit 0 is ignored; bits 10:9 are
                             ignored for the position ring
ring_rsp_valid         out   read data is offered
ring_rsp_ready         in    the data is taken at this edge
ring_rsp_data[255:0]   out   entry ``index`` in [127:0], entry ``index+1`` in [255:128]
====================== ===== ====================================================

The parameter ring holds 2,048 entries of 16 bytes, the position ring 512. An export
of size S takes 4*S consecutive entries (modulo the ring size) starting at the
``done_base`` that its done reports, and entry ``base + k`` holds bytes 16k to 16k+15
of its packed image. Byte j of an entry is on bits [8j+7:8j] of its half of
``ring_rsp_data``. Allocation is in order of acceptance and wraps.

Responses return in request order. ``ring_rsp_ready`` may be low for any time; the
block then holds ``ring_rsp_data``. A response returns the entries as written by the
last bank write before its bank read. A write and a read on the same bank in one
cycle: the write goes first and the read waits; in legal use the two are never on the
same entry, because a reader reads only exports that are done. A request taken at
edge T, whose banks are free and whose older responses have been taken, is answered
with ``ring_rsp_valid`` high from edge T+3. A bank busy with a write delays the
response by one cycle for each cycle that it waits, without an upper bound under
sustained writes. While parameter exports of FP32 vec4 run at full rate, a request
waits at most 1 cycle for its banks.

Export done and reader credits (north edge, ``clk``)
----------------------------------------------------

====================== ===== ====================================================
port                   dir   description
====================== ===== ====================================================
done_valid             out   one export is done (one cycle, no handshake)
done_wave[5:0]         out   its wavefront identifier
done_type[1:0]         out   its type
done_base[10:0]        out   first ring entry for parameter and position exports,
                             0 for others and for discarded exports
done_error             out   it was discarded (illegal descriptor) or one of its
                             AXI bursts had an error response
cred_param_valid       in    parameter entries are freed
cred_param_count[5:0]  in    how many (0 to 63)
cred_pos_valid         in    position entries are freed
cred_pos_count[5:0]    in    how many (0 to 63)
====================== ===== ====================================================

Done order. Exports are reported exactly once each, in the order in which their first
beats were accepted. This is the wavefront age order: the shader sequencer issues
exports to this block oldest wavefront first, so acceptance order is age order, and
the block carries no other age. An export is done when:

* parameter or position: its last entry has been written to the ring;
* color: its last link word has been sent;
* memory: every one of its bursts has had its B response;
* discarded: its last beat has been accepted.

Its done leaves within 3 edges after it is done, or on the edge after the done of the
export before it, whichever is later. A done leaves at the edge after which
``done_valid`` is high, counted from the edge that takes the last beat or the last B
response, drives the last link word, or writes the last entry. The port reports at
most one export an edge. ``done_wave``, ``done_type``, ``done_base`` and
``done_error`` are 0 while ``done_valid`` is low. At most 32 exports are open
(allocated at E1 and not yet reported). The 33rd waits at E1, and its first beats are
taken until the skid buffer is full.

Credits. A reader frees entries in the order in which they were allocated, by any
count per cycle. It may credit an entry only after it has taken the response of every
read request that it made for that entry, because a freed entry can be overwritten by
the next allocation before a later bank read. Credits are added to the free count one
cycle after they arrive. A first beat of a parameter or position export is accepted
into the pipeline only when 4*S entries are free. If credits would raise the free count
above the ring size, the count saturates and ``ERR.CREDIT`` is set. Credits that
arrive while the core domain is in reset, the AXI drain included, are ignored.

Color link (east edge, ``clk``)
-------------------------------

=================== ===== ====================================================
port                dir   description
=================== ===== ====================================================
col_valid           out   a link word is sent (no handshake)
col_data[255:0]     out   32 bytes of the export's packed image
col_target[2:0]     out   the descriptor's render target
col_wave[5:0]       out   the export's wavefront identifier
col_last            out   this is the export's last word
col_credit          in    the receiver returns one word credit
=================== ===== ====================================================

A color export sends its packed image in order as 2*S words of 32 bytes (word k holds
bytes 32k to 32k+31). Byte j of a link word is on bits [8j+7:8j] of ``col_data``.
Words of different exports never interleave. The block starts with 8 credits after
reset, spends one on each word and gets back one credit for each ``clk`` edge at which
``col_credit`` is high. It never sends a word without a credit. Credits beyond 8 are
ignored and set ``ERR.CREDIT``, and credits during a core reset are ignored.

Color throughput. The color queue holds 4 words, and each color pass keeps its word
from its issue at E1 until the word is sent. A color export of FP32 vec4 (32 words)
therefore takes about 56 cycles when credits come back at once, 0.57 words a cycle,
which is below the link's one word (32 bytes) a cycle. The input is held back for the
difference.

AXI4 write master (south edge, east edge in the ECO revision, ``clk``)
-----------------------------------------------------------------------

=================== ===== ====================================================
port                dir   description
=================== ===== ====================================================
axi_awvalid         out
axi_awready         in
axi_awaddr[31:0]    out   64-byte aligned
axi_awlen[7:0]      out   always 1 (two beats)
axi_awsize[2:0]     out   always 5 (32 bytes)
axi_awburst[1:0]    out   always 1 (INCR)
axi_wvalid          out
axi_wready          in
axi_wdata[255:0]    out   beat 0: bytes 0 to 31 of the line, beat 1: 32 to 63
axi_wstrb[31:0]     out
axi_wlast           out   high on beat 1
axi_bvalid          in
axi_bready          out
axi_bresp[1:0]      in    OKAY or EXOKAY are success, SLVERR and DECERR errors
=================== ===== ====================================================

All transactions have ID 0, so B responses return in AW order. A memory export writes
thread n's S bytes at ``addr + n*S``, for active threads only. Bytes of inactive
threads have their strobe low. The export's bytes are merged into 64-byte lines, and
each line that the export touches is written by one burst, with a strobe for every
byte that the export writes there, even when every strobe of the burst is low.
Addresses wrap at 2^32. Lines are closed in address order, and both open
lines are closed at the export's last beat, so bursts of two exports never merge, and
two exports to one line give two bursts in export order. The block offers a burst's AW
in the same cycle as its first W beat or earlier, and keeps ``axi_awvalid`` and
``axi_wvalid`` high until each is accepted. ``axi_wvalid`` never waits for
``axi_awready``, so L2 may take W beats before it accepts their AW, or insist on
either order. ``axi_bready`` is high whenever a burst is outstanding. When L2 does
not stall, back-to-back aligned FP32 vec4 memory exports reach 0.994 W beats a cycle
(one burst every 2 cycles), and unaligned ones about 0.95, because each writes 17
lines for 16 lines of data.

AXI reset drain. When ``rst_n`` asserts (without ``por_n``), L2 keeps running, so every
burst whose AW or first W beat has been offered is finished: the AW stays offered until
accepted, all its W beats are sent from the burst store, and its B response is taken.
A burst can still start at the first or second ``clk`` edge after ``rst_n`` asserts,
and is owed like the others; none starts later. Only then does the core domain leave
reset (``rf_ready`` and ``ring_req_ready`` stay low until then). An error response
during the drain is not reported, because its export was abandoned by the reset and
gets no done. Bursts that were written to the burst store but not offered are dropped.

AHB-Lite slave (north edge, ``hclk``)
-------------------------------------

=================== ===== ====================================================
port                dir   description
=================== ===== ====================================================
ahb_hsel            in
ahb_haddr[7:0]      in    byte address within the block
ahb_htrans[1:0]     in    IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite          in
ahb_hsize[2:0]      in    2 (word) only
ahb_hwdata[31:0]    in
ahb_hready          in    previous transfer complete
ahb_hreadyout       out
ahb_hresp           out   0 OKAY, 1 ERROR (two cycles)
ahb_hrdata[31:0]    out
=================== ===== ====================================================

A transfer is taken when ``ahb_hsel`` and ``ahb_hready`` are high and ``htrans`` is
NONSEQ or SEQ. A transfer with ``hsize`` other than 2 or ``haddr[1:0]`` not 0 gets an
ERROR response and does nothing. ``ID`` and every address from 0x20 up answer at
once with OKAY and no wait state (apart from the first two ``hclk`` cycles after
``hresetn`` rises, see Clocks and resets): a read of an unused address returns 0 and a
write there or to ``ID`` is ignored. Every other address (0x04 to 0x1C) is a
core-domain register, reached through a handshake across the clocks, and its accesses
insert wait states:

+-------------------------------------------------------------+------------------------+
| access                                                      | wait states (``hclk``) |
+=============================================================+========================+
| read                                                        | 3 or 4                 |
+-------------------------------------------------------------+------------------------+
| write                                                       | 4 to 6                 |
+-------------------------------------------------------------+------------------------+
| read or write whose address phase ends within 3 ``hclk``    | up to 7                |
| cycles after the previous core-register access ended        |                        |
+-------------------------------------------------------------+------------------------+

A write to a read-only core register (0x08, 0x10 to 0x1C) goes through the handshake,
with the same wait states, and is ignored with OKAY. During a core reset it gets ERROR
like any core-register access. IDLE and BUSY transfers get a zero-wait OKAY.

Registers
---------

====== ============ ======== ====== =============== =========================================
offset name         access   domain reset           fields
====== ============ ======== ====== =============== =========================================
0x00   ID           RO       hclk   0x4145_5850     block identifier
0x04   CTRL         RW       clk    0x0000_0001     [0] ENABLE: exports are accepted
0x08   STATUS       RO       clk    0               [0] BUSY: an export is open;
                                                    [13:8] OPEN: open exports, 0 to 32
0x0C   ERR          RW1C     clk    0               [0] DESC, [1] LAST, [2] AXI, [3] CREDIT
0x10   ERR_WAVE     RO       clk    0               [5:0] WAVE: wave of the first DESC, LAST
                                                    or AXI error since those ERR bits were
                                                    all clear; [15:14] KIND: that error,
                                                    1 DESC, 2 LAST, 3 AXI
0x14   PARAM_FREE   RO       clk    2048            [11:0] free parameter entries
0x18   POS_FREE     RO       clk    512             [9:0] free position entries
0x1C   DONE_COUNT   RO       clk    0               [31:0] exports reported since reset,
                                                    wrapping
====== ============ ======== ====== =============== =========================================

Bits that the table does not list read as 0 and ignore writes.

Order and collisions at the registers:

* A write to ``CTRL`` takes effect in the core domain at one edge. Clearing
  ``ENABLE`` stops new exports at their first beat; an export whose first beat has been
  accepted always completes.
* A write of 1 to an ``ERR`` bit in the same cycle as a new error of that bit leaves the
  bit set.
* ``ERR_WAVE`` loads at the edge of a DESC, LAST or AXI error if no DESC, LAST or AXI
  bit of ``ERR`` stays set through that edge, and holds otherwise. A bit stays set when
  it was set and the same cycle does not write 1 to it. So a write that clears every
  set bit in the cycle of a new error lets the new error load ``ERR_WAVE``, rather
  than leave ``ERR`` set beside the wave of an error that was cleared. ``CREDIT``
  neither loads nor blocks ``ERR_WAVE``.
* When several errors arrive in one cycle, KIND names the first of DESC, LAST and AXI
  in that order. WAVE is then the wave of the export at the input for DESC or LAST,
  and that of the memory export whose burst was answered with an error for AXI alone.
* An AXI error counts when its export's done is reported, not at its B response.
* Clearing ``ERR`` leaves ``ERR_WAVE`` as it is until the next error loads it. A core
  reset clears both fields.
* A read returns a value that the register held at one core edge during the access.

Up to release 2.0, ``ERR_WAVE`` held the wave of the latest DESC, LAST or AXI error and
bits [15:14] read 0. Release 2.1 keeps the first error and adds KIND (see the
specification, section Release 2.1: first error in ERR_WAVE).

Scan
----

=============== ===== ======================================================
port            dir   description
=============== ===== ======================================================
scan_en         in    1 selects scan shift; 0 in functional mode
scan_in[15:0]   in    chain inputs; chain 15 is the ``hclk`` chain
scan_out[15:0]  out   chain outputs (0 until the chains are stitched)
=============== ===== ======================================================
