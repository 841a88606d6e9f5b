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
                                                  y, z, w, 0.0 or 1.0, and unkept components
                                                  are dropped
Format packer        ``exp_packer``               ``PACK_LANES`` converters (16 planned, 8
                                                  accepted), two stages
Compaction           ``exp_compact``              narrows to the format's width, packs
                                                  threads, aligns to 16-byte entry slots
Ring write and read  ``exp_ring``, 10 ring banks  bank writes, 256-bit read port of even
                                                  entry pairs
Color output         ``exp_color``                4-entry queue, 8 link credits
Burst coalescer      ``exp_coalesce``,            two open 64-byte lines, 64-burst store,
                     ``exp_axi_write``, 2 burst   AXI4 write master with the reset drain
                     RAMs
Registers            ``exp_regs``                 AHB-Lite slave on ``hclk``, crossings to
                                                  ``clk``
==================== ============================ ===========================================

A beat is accepted at edge E0 and moves one stage an edge without stalls after E1:
E1 swizzles and puts each thread's kept components on its first lanes (and allocates
ring space for the first beat of an export), E2 and E3 convert, E4 narrows each
component to the format's width and packs the threads, E5 rotates the result by whole
entries into the entry slots and merges the partial entry, E6 is the channel register
beside the banks and the SRAM captures the write at E7. E1 is the only stall point.
Parameter beats pass in one cycle. A beat that carries more than 32 bytes to the
position ring, the color link or L2 (FP32 with three or four kept components), and
every legal beat at 8 lanes, takes two passes. ``rf_ready`` then drops for the next
edge, so the next beat never waits at E1. Beats of a discarded export make no passes
and are taken one an edge.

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
collisions. The strobes of the 64 stored bursts are held in flops, one row each. The
first line address and the done tag are kept once for each export, in a 32-entry FIFO,
because a burst's address follows from its export's first line and its place in the
export.

Sizes and margins
-----------------

Cells. The estimate is built from the flops that each unit must hold, at 0.3645 um2 a
scan flop (``SDFHx1``) and about 0.10 um2 for other cells. The last column is the
synthesis of the frozen RTL at 16 lanes: 51,534 cells, 17,748 of them registers.

=================== ======== ============ ========= =========== =========================================
unit                flops    other cells  estimate  synthesized main flops
=================== ======== ============ ========= =========== =========================================
``exp_input``       1,750    1,250        3,000     1,907       input register and two skid entries of
                                                                579 bits
``exp_sequencer``   750      750          1,500     2,056       32 done-queue entries, pointers, credit
                                                                counters
``exp_swizzle``     550      1,450        2,000     2,927       E1 register
``exp_packer``      1,050    12,950       14,000    10,938      16 converters, E2 and E3 registers
``exp_compact``     1,700    3,800        5,500     5,365       E4 and E5 registers, partial-entry holding
``exp_ring``        1,600    3,400        5,000     5,865       channel write and read registers, skid
                                                                buffer, response
``exp_color``       1,300    900          2,200     2,755       4 x 256-bit queue, word assembly
``exp_coalesce``    8,500    3,500        12,000    19,120      64 strobe rows, 32 export addresses, two
                                                                lines and a spare
``exp_regs``        450      1,050        1,500     529         registers and crossings
top level           0        0            0         72          reset synchronizers and gating
repeaters           0        1,500        1,500     --          512-bit input and four 128-bit slot buses
total               17,650   30,550       48,200    51,534
=================== ======== ============ ========= =========== =========================================

Without the repeaters, which placement adds, the estimate was 46,700 cells, and
synthesis gives 10% more, though not unit by unit. The packer is a fifth smaller,
because each lane shares one magnitude datapath among the four normalized formats;
it grew by 1,800 cells when each lane got a parallel-prefix subtraction and a decoded
shift to meet placed timing. The coalescer is 60% over: its 64 strobe rows of 65
flops with their read mux, the 16-way word rotation and the two open lines with a
spare line take most of it. Its count moves by a few thousand cells between
syntheses of nearly the same RTL while its area moves by under 1% (reset of the pass
bus address: 16,873 to 19,120 cells, 25,367 to 25,533 um2 for the whole block), so
area is the better guide. The ring grew by 1,350 cells when each bank channel got its own read
register (see Read wait below). The sequencer forms every next state both with and
without the cycle's allocation, so that the grant drives only the last 2:1 muxes, and
came out at 2,034 cells against 1,500. Repeaters are added by placement and are not in
the synthesized count.

The first synthesis gave 45,849 cells at 16 lanes and 39,760 at 8, before the ring's
read registers. With the 15% that the clock tree and repair add, 16 lanes come to
about 52,700 cells and 8 lanes to about 45,700, so ``PACK_LANES`` is 16, nearest the
planned 50,000. Hold buffers are counted on top once the clock tree exists.

Area and outline. The estimate was 17,650 x 0.3645 + 30,550 x 0.10 = 9,490 um2 of
cells, grown by 15% for the clock tree and timing repair to about 10,900 um2. The ten
ring banks take 10 x 16.72 x 84.0 = 14,045 um2 and the two burst RAMs 2 x 33.25 x 46.8
= 3,112 um2, so 17,157 um2 in all. At 56% utilization (cells, taps and macros over the
core) the core needs (10,900 + 17,157) / 0.56 = 50,100 um2, which is 274 x 183 um as
a 3:2 rectangle.

The outline is set from the synthesized cell area, grown for scan, the tree and
repair, and it has to meet the outline goal of at most 52,050 um2 that follows from
56% utilization. The floorplan script counts the scan flops' extra area and the scan
enable buffers exactly, and grows the result by 9% for the tree, timing repair and
hold cells. That figure comes from the routed runs of the frozen RTL: run R5 grew
from 10,108 um2 of scan netlist to 11,246 um2 of routed cells (11%), and run R7, whose
hold repair used the kit's delay cells (see Clocking and scan), by 9%. A smaller
growth gives a smaller core and a higher utilization, so we take the low side. The
taps are counted on the free part of each row, since rows under the macros are cut
away. The core height is then rounded down to a pair of rows (0.54 um) and the die
width down to a site (0.054 um), so rounding can only raise the utilization, by at
most about 0.3 of a point. No tolerance is allowed below 56%.

For the synthesis of the current flow constraints this gives a core of 275.67 x
183.06 um inside a die of 277.83 x 185.22 um (51,460 um2). The routed design of run
R9 fills it to 56.3%: 11,085 um2 of cells, 182 um2 of taps and 17,157 um2 of macros
over 50,464 um2 of core. Standard cells fill about a third of the area left beside
the macros.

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

Budgets count from the registers' mean clock arrival (see Clocking and scan), so an
output spends its register's lateness against that mean (at most 50 ps), the flop's
clock-to-output (about 60 ps at SS) and one buffer with its wire (about 50 ps), about
160 ps against at least 470 ps. An input keeps the rest of the
cycle for a few gates and the flop's setup. The exceptions are the ready inputs of the
block's own outputs, which drive their output registers' load enables through a buffer
tree, and the reset gating of ``rf_ready`` and ``ring_req_ready``. ``axi_wready`` also
reaches the W holding register's clock gate enable and its load pointer, through 2 or 3
gates behind the tree. The scan ports get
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
Measured on the RTL, back-to-back unaligned exports reach about 0.95 W beats a cycle
and aligned ones 0.994.

A memory pass carries at most 32 bytes and closes at most two lines, because a line
closes as soon as its last word arrives. E1 still reserves three burst rows for every
memory pass in flight, the bound that the protocol models checked, so the coalescer
can never be handed a line that has no row.

Color rate. The color queue holds 4 words, and E1 reserves one for every color pass
from its issue until the word is sent, about 7 cycles later. A color export of FP32
vec4 (32 words, one pass each) therefore takes about 56 cycles, 0.57 words a cycle,
against the link's one word (32 bytes) a cycle. The requirements give no color
throughput target, and *Alvine-EXP interface*, section Color link, states this rate.

Read wait. FP32 vec4 parameter exports at full rate write four entries a cycle from a
granule boundary, so they occupy banks 0 to 3 and banks 4 to 7 in alternate cycles. An
even pair lies within one of these halves, so it is free every second cycle and a read
waits at most one cycle for its banks.

Read latency. A request is taken at edge T into a two-entry queue and reads its banks
at T+1 when no write holds them. The ring row is about 250 um wide, so a five-way
select across it, after the bank read, does not fit one cycle. Each channel therefore
registers its bank's read word at T+2, and the word is formed from those registers
into the output register at T+3. While the reader stalls, words land in a three-word
skid buffer instead, which keeps reads back to back. The latency is exactly 3 edges
when the banks are free.

Floorplan
---------

The die is 277.83 x 185.22 um, with the long edges north and south. Signals are routed
on M1 to M7, and M8 and M9 carry the top's power straps only.

::

   north:  AHB  done  credits      ring read port                       (hclk)
   +-------------------------------------------------------------------------+
   |  read-port strip: read muxes and output registers (10.8 um)       |     |
   | [P0|ch|P4] [P1|ch|P5] [Q0|ch|Q1] [P2|ch|P6] [P3|ch|P7]   84 um    |color|-> color link
   |-------------------------------------------------------------------|     |
   | input, sequencer | swizzle | packer | compaction    | coalescer   |     |
   | (clk, rf_ pins)  |         |        | reduced       |             |     |   (ECO: AXI)
   | regs             |         |        | density       | [B0|ch|B1]  |     |
   +-------------------------------------------------------------------------+
   south:  scan                                        AXI4 (east half)

The ten ring banks stand in one row under a 10.8 um read-port strip along the north
edge, as five mirrored pairs whose pins (all on one long edge of each macro, M4) face a
shared 18.36 um channel. The banks are turned (R180 on the west bank of a pair, MX on
the east), so that their read data pins, at the foot of the pin edge, face the
read-port strip and the write data pins come near the channel's mouth. With the banks
upright both buses crossed in the lower channel, and the band under the row
overflowed at global routing. A pair is 51.8 um wide and the five with their four
gaps take 261.2 um of the 275.67 um core. Spare width would go between the pairs only
if each gap could hold rows (14 um between the halos), so the pairs stand 0.54 um
apart, the least that keeps the M4 obstructions of neighbouring banks at their spacing
rule, and the other 14.5 um is split between the two ends of the row. Each channel
holds its pair's write and read registers in a placement region, and the slot bus
for its two banks rises into it from the south. The position banks take the middle pair, nearest the compaction. The
ring read port's pins lie over the row, above the read-port strip. The macros block
M1 to M4 only, so the done, credit and AHB signals cross the row on M5 to M7 to their
pins at the west end of the north edge. The done and credit port registers sit at the
west end of the read-port strip, under their pins, and the register slave sits beside
the sequencer, where the 1 ns AHB budget leaves ample time for the wires across the
row.

The data flow runs west to east through the lower part of the core. The color queue
and the color link's port registers sit at the east end, below the bank row and next
to their pins. The burst RAMs stand mirrored about their own 18.36 um channel in the
south-east corner, 10.8 um above the south edge of the core and 19.44 um from its east
edge, so that the AXI port registers between them and the edges reach the south pins
now and the east pins after the ECO without moving far from their clock leaves. The
compaction crossbar, where the 512-bit data fans out to the slot buses and congestion
is expected, is placed in a region 40 um high under the bank row, west of the burst
RAMs, sized for its cells at a density of 35%. The placer pads those cells so that
they stand at about that density, against 65% in the rest of the core.

Pins are placed on the edges that the requirements give, spread evenly over a stretch
of each edge, buses in bit order (names sorted with their bit indices as numbers), on
M4 on the west and east edges and on M5 on the north and south edges. The densest
stretch is the register-file input, at about three M4 tracks (0.048 um) a pin.

======= =========================================== ====== =================== ==========
edge    groups                                      pins   stretch (um)        pitch (um)
======= =========================================== ====== =================== ==========
west    ``rf_``                                     581    2 to 90.9           0.153
west    ``clk``, ``rst_n``, ``por_n``               3      91.9 to 93.9        0.67
north   ``ahb_``, ``hclk``, ``hresetn``, scan 15    86     2 to 61.3           0.69
north   ``done_``, ``cred_``                        35     61.3 to 97.5        1.0
north   ``ring_``                                   272    97.5 to 276.6       0.66
east    ``col_``                                    268    89.2 to 154.2       0.243
south   scan 0 to 14, ``scan_en``                   31     2 to 136.5          4.2
south   ``axi_`` (base revision)                    342    139.3 to 276.6      0.40
east    ``axi_`` (ECO revision)                     342    2 to 84.1           0.24
======= =========================================== ====== =================== ==========

The color link takes the east edge beside the bank row, from 0.48 to 0.83 of the
die height. Below it the east edge keeps 85 um for the 342 AXI pins at the same
pitch of about five M4 tracks, so after the ECO the east edge carries 610 pins over
150 um.

I/O ECO revision
----------------

The top's revised floorplan moves the L2 port, and both revisions ship. The ECO
revision differs from the base only at these ports:

=============================== ================================ ================================
item                            base                             ECO
=============================== ================================ ================================
``axi_`` pins (342)             south edge, east half, M5,       east edge below the color link,
                                0.40 um pitch                    M4, 0.24 um pitch (five tracks)
                                                                 from 2 um above the south-east
                                                                 corner up to 84.1 um, in bit
                                                                 order from south to north
``rf_`` input delay             400 ps                           500 ps
``axi_`` output delay           400 ps                           500 ps
every other pin and budget      as in the base                   unchanged
=============================== ================================ ================================

The ECO is built on the base's routed database, not from the netlist. The clock tree
is frozen: no clock buffer, inverter, gate or SRAM clock buffer is added, moved,
resized or rewired, and a port register that moves keeps its leaf. At most 3% of the
base's instances may be added or moved, and the netlist stays equivalent to the frozen
RTL, so only sizing, buffering and moving cells are allowed. We count added and moved
instances against the base's instances without fillers, as the sign-off command's
frozen check counts them; a cell whose size changes in place is counted apart and not
against the 3%. From release 2.0 the base holds decap and spare cells (see Spare cells
and decoupling). Our own count then leaves fill, taps and decap out of the base's
instances, and counts every decap or spare cell that the ECO adds, moves or takes out
among the changed ones, so a port register that lands on decap is counted with the
decap it displaces.

We lay out the base so that the ECO has little to do. The layout flow times the
``rf_`` inputs and the ``axi_`` outputs at the ECO's 500 ps already, while sign-off of
the base keeps 400 ps, so the ready decode behind the ``rf_`` pins is built for the
tighter budget from the start. The AXI port registers sit around the burst RAMs in the
south-east corner, 10.8 um above the south edge of the core and 19.44 um from its east
edge. Moving their pins from the south edge to the east edge changes each net by 75 to
180 um (the base's south pins run from 139 to 277 um), so some nets need a buffer, but
no register moves. A register that moved would keep its clock leaf, so the clock wire
would grow by what the data wire saved, and the leaf's other registers would clock
later. The ECO moves the pins, reroutes the AXI nets, and repairs what the new wires
and budgets break by sizing and buffering, with every sequential cell and every
unchanged cell held in place. The clock nets keep their routes.

Budgets at the ports, for an output: the budget counts from the registers' mean clock
arrival, as for every port (see Clocking and scan), so a register near the mean has
1,000 - 500 - 30 = 470 ps at SS for its clock-to-output (about 60 ps), the port
buffer and up to 180 um of wire to the east edge with a repeater (about 120 ps
together). At FF the zero minimum delay and the 8 ps hold uncertainty ask that the
output changes no sooner than 8 ps after the mean arrival. The clock-to-output (about
42 ps) and the port buffer cover that for a register up to about 40 ps earlier than
the mean. The sign-off command holds every port register within 50 ps of the mean
(port skew) and times hold at every port, and in run R9 no port register was more than
23 ps from the mean at SS or 9 ps at FF. For the ``rf_`` inputs the ECO leaves 470 ps less the flop's setup for
the ready decode, about 4 gates and the wire from the west edge. On the base layout
(run R9) the ECO's constraints left 104.8 ps of setup slack on the worst register-file
input and 181.3 ps on the worst AXI output at SS, with the AXI pins still on the
south edge (``make eco-budget-report``).
Release 1.1: AXI4 valids in power-on reset
------------------------------------------

In release 1.0 ``axi_awvalid`` and ``axi_wvalid`` are flops that clear synchronously from
``drain_rst``, the output of the drain reset synchronizer. ``por_n`` asserts that output
at once, but the flops only clear at the first ``clk`` edge in reset. Until then they
hold what they held, which is unknown at power-up, and a clock that starts late in the
reset stretches that window. The AMBA AXI protocol specification (Clock and reset,
section Reset) asks a master to drive AWVALID and WVALID low during reset, and the chip
asserts ``por_n`` together with L2's reset. A simulation that asserts ``por_n`` with
``clk`` stopped shows it: the valids keep their start values, unknown in four states
and random from a random start, for as long as the clock stays off. The main
testbench's four-state runs stopped at cycle 1 for a related reason of the bench's
own: it held ``por_n`` low from time zero, which a simulator does not take as an
assertion, so the clear waited for the first edge. The 1.1 testbench asserts the
resets after time zero.

Release 1.1 gates both ports with the synchronizer's output, as the two ready outputs
are gated with the core reset synchronizer's::

    axi_awvalid = axi_awvalid_q & drain_rst_n
    axi_wvalid  = axi_wvalid_q  & drain_rst_n

``axi_awvalid_q`` and ``axi_wvalid_q`` are the release 1.0 flops, which the AXI write
side keeps using for its own handshakes. Both ports are low from the assertion of
``por_n``, whether ``clk`` runs or not. ``drain_rst_n`` rises at the second ``clk`` edge
after ``por_n`` rises, and the flops have been cleared at the first edge, so the ports
rise only for a new burst. Nothing else changes at the ports:

======================================== =============================================
case                                     ``axi_awvalid`` and ``axi_wvalid``
======================================== =============================================
``por_n`` low (alone or with ``rst_n``)  low from the assertion, with or without
                                         ``clk``; no B response is awaited
``rst_n`` alone                          not gated: the AXI drain runs and finishes
                                         its owed bursts as in release 1.0
``hresetn`` alone                        unchanged
scan shift                               ``por_n`` is held inactive, so the ports
                                         follow the flops of the chains; with
                                         ``por_n`` held low they stay low
======================================== =============================================

Timing. The new paths start at the synchronizer's output flop, a ``clk`` register, and
end at the two ports, so they are held to the ports' output budget, 400 ps in the base
revision and 500 ps in the ECO revision, at SS, and to the zero minimum output delay
at FF. The assertion runs through the flop's asynchronous clear, which the timer does
not trace, as for ``rf_ready``, so it carries no bound in the constraints. The testbench
checks it with ``por_n`` asserted between edges and with ``clk`` stopped.

The frozen RTL and the 1.0 flow stay as they are, so that make still builds release
1.0 exactly. The RTL change is ``eco/axi_valids/rtl.patch`` and the testbench's is
``eco/axi_valids/tb.patch``, which make applies to a copy of ``rtl/`` and ``tb/`` in the
build folder. The copy is synthesized again only as the reference for equivalence.

Layout. A scripted stage on each revision's routed 1.0 database adds one AND2 cell in
front of each port's buffer, so the buffer keeps driving the pin. The copies of
``drain_rst_n`` that reach the AXI write side hang at the end of a chain of small
buffers that serves its synchronous clears and arrive over 500 ps after the clock at
SS, so the gates get a branch of their own: a buffer on the first copy beside the
synchronizer, and whatever repeater the new net needs for its slew. Repair may only
size the new cells and buffer the new nets, because every other cell and net is held.
The new cells go into the free sites beside their drivers and loads. No existing cell
moves, no clock cell is added, moved or resized, and the fill under the new cells gives
way. The changed nets are routed incrementally, and the rows are filled and streamed
again. In both revisions this adds 4 cells (two gates, the branch buffer and one
repeater) and resizes or moves none.

The stage runs on the final database of each revision, rather than on the base before
the I/O ECO, because the ECO revision is a released layout: running its stages again on
a changed base would repeat its repair and routing and give another layout, while this
way each 1.1 revision is its 1.0 layout with only the fix, and each has its own start
for the frozen check. Counted from the base 1.0 database the ECO revision then has 6
added and 13 moved instances, against the 1,876 that 3% allows.

The synchronizer's output flop now launches paths to two ports, so it joins the port
registers whose clock must lie within 50 ps of their mean arrival. It keeps its 1.0
leaf, because the tree is frozen.

Two faults of the new logic cannot be seen by scan: the gates' ``drain_rst_n`` inputs
stuck at 1, because shift and capture hold ``por_n`` inactive and the synchronizer is
off the chains. The testbench covers them in simulation.

Spare cells and decoupling
--------------------------

From release 2.0 both revisions carry spare cell groups and decap cells. The spares let
a late fix be made in the metal layers alone, so that every base-layer shape stays as it
is, and the next late change of the block will be made that way on the 2.0 databases.
The decap holds charge on the rails beside the logic that switches at every ``clk``
edge, which the static IR analysis does not see.

Spare groups. A metal-only fix in this block is most likely one of the kind that the
1.1 release needed: a gate on a valid or a ready, an inverted control, a select between
two values, a register or a counter bit, or a buffer for a long new wire. One group
holds one cell for each, and a second inverter, because an inverter also completes
the NAND and NOR to an AND or OR of inverted inputs and the AO22 to a 2:1 multiplexer:

======== ===================== =============================================
kind     cell                  typical use
======== ===================== =============================================
and2     ``AND2x2``            gate a valid or a ready
or2      ``OR2x2``             merge two requests or two resets
nand2    ``NAND2x1``           gate with inversion, or an AND with ``inv1``
nor2     ``NOR2x1``            gate with inversion, or an OR with ``inv1``
inv0     ``INVx2``             invert a control
inv1     ``INVx2``             second inversion, select of the multiplexer
ao22     ``AO22x1``            2:1 select with ``inv0`` or ``inv1``
xor2     ``XOR2x1``            counter bit, with the flop
flop     ``SDFHx1``            register or counter bit
buf      ``BUFx4``             repeater for a long new wire
tie      ``TIELOx1``           holds every input of the group low
======== ===================== =============================================

Every spare is LVT, the flavour of the rest of the logic. No spare is SLVT, because the
SLVT share is held for paths that need it and a spare that leaks most while it waits is
the wrong trade. One tie cell per group holds every data input of the group low, 18
pins within the group's 4.75 um (the flop's clock, scan enable and scan input are not
tied), and every output is left open. A fix cuts the input it
needs away from the tie and the rest stay tied.

The spare flop is a scan flop on ``clk``. Its clock pin is on the ``clk`` tree from the
start, so the tree builder balances it as one more leaf. A flop whose clock pin a later
fix had to join to the tree would change the load of a frozen clock net, and with it
the arrival at every register on that leaf, which a metal-only fix must not do. The
flop has no reset, as no scan flop of the kit has one: a fix that needs a reset builds
it in front of D with the group's AND2 and a synchronized reset, as the logic does
everywhere (see Resets). The flop is stitched into the scan chains by location like
every other ``clk`` flop, so a fix that uses it keeps full scan. The ``hclk`` domain
has no spare flop: the register slave's 59 flops sit in one corner, and a fix there
that needs a register is not a metal-only fix.

Number and spacing. The groups stand on a square grid over the core, 19.44 um (72
rows) apart. A grid point takes the nearest free stretch of a row within half a pitch,
and is dropped where none is free, inside the macros, their halos and the ring
channels. The channels are kept clear, because their rows hold the channel registers
and the SRAMs' hold buffers. On the 2.0 floorplan that gives 80 groups of 11 cells,
880 cells or 103 um2: 1.4% of the standard cells and 0.9% of their area. Anywhere in
the logic a cell of each kind is then within about one pitch, measured along the
wires, and the layout checks hold the farthest row site from a spare of each kind to
30 um. In the ring channels, which the groups keep out of, a site can be up to 54 um
from the nearest group at a channel's end, and the checks allow 55 um there. The
channel registers' paths have room for that: on the 2.0 base the worst setup slack
into or out of a channel register is 237 ps at SS, against about 150 ps for a one-gate
fix with 100 um of wire.

The pitch comes from the wire that a fix can afford. A fix with one spare cell adds a
wire from the old net to the spare and one from the spare to the load, together at
most about two pitches, 40 um. On the platform's average signal wire (32.3 ohm and
0.173 fF a micron) that is 6.9 fF. A ``NAND2x1`` at SS adds about 5 ps for each fF it
drives, so the load costs it about 35 ps, the wire's own resistance 4.5 ps more, and
with the gate's own 20 to 30 ps a fix with one gate adds about 60 to 70 ps at SS; the
``AND2x2``, ``OR2x2`` and ``BUFx4`` drive two to three times harder. The worst setup
path of the released layouts has about 100 ps, and most have far more, so a fix of
that size fits the 1 ns cycle on almost every path. At the checks' bound of 30 um,
which only sites at the core's edges reach, the wires come to 60 um and the fix to
about 90 ps. Half the pitch would quadruple the
count to about 5% of the cells for a gain of about 25 ps; twice the pitch would leave a
quarter of the groups and add about 50 ps to every fix.

What the spares count in. The spares are standard cells, so they count in the
utilization (0.2 points) and the sign-off command's placed cells, and the layout
checks measure them apart. They are not in the synthesized netlist or its cell count,
and not among the hold buffers. They stay out of the equivalence with the RTL on their
own: every spare input is constant, every gate output open, and the flop's output
reaches only the next flop's scan input, which the proof holds unused (``scan_en`` at 0).
The chains stay balanced, because the stitch cuts the ``clk`` flops into 15 runs of
equal count after the spares are placed: 1,184 or 1,185 flops a chain.

Decap amount. At the main testbench's sustained workload the logic draws 20.6 mW at
TT (sign-off's power run of release 1.1's base, run V1, with the SRAMs apart, since
they carry their own), 29.4 pC a cycle at 0.7 V. The grid, fed from the top's bumps
over the block, delivers the average current. What it cannot follow is the burst at
each ``clk`` edge: the clock tree (4.16 mW), the clock gates (0.40 mW) and the
registers' own clocking (7.62 mW) switch within about 150 ps, the tree's 48 ps of
spread at SS and the flops' clock-to-output, and draw 17.4 pC then. Over those 150 ps
the average current brings 4.4 pC, so 13.0 pC must come from capacitance beside the
cells. We allow that burst a droop of 70 mV, 10% of the 0.7 V supply, which is the
usual budget for dynamic drop and sits beside the static limit of 2% per rail. That
asks for 186 pF. The figure leans on the window: at 110 ps (the spread and a typical
clock-to-output alone) it would be 202 pF, and at 200 ps 165 pF. The idle cells' own
capacitance between the rails helps too, but it is not counted, so the window's
uncertainty is covered by capacitance that we leave out rather than by more decap.

The capacitance of each decap cell between the rails was simulated from the kit's
transistor netlists at TT (``flow/decap_capacitance.py``): 5.42 fF for ``DECAPx10``
(16.9 fF/um2), 3.28 for ``x6``, 2.22 for ``x4``, 1.15 for ``x2`` and 0.57 for ``x1``,
in LVT. 186 pF is then about 11,500 um2 of decap, 67% of the 17,050 um2 of free row
sites. The decap is LVT like the logic. Its leakage by the same models is about 0.8 uW at TT
for the whole block, a thousandth of the logic's leakage. The kit's Liberty holds no
decap cell, so the power figures of sign-off leave the decap out, and the record of the
2.0 runs adds this figure to them.

Decap placement. The flow puts the decap in after global routing and before detailed
routing, so the router routes around it, and fill closes the rest after routing. It
takes the free stretches of each row and puts the decap in the middle of each,
largest cells first. Stretches within 5.4 um of a driver of the clock tree of ``BUFx12f`` or
larger, of a port register or of a burst RAM come first and take up to 75% of their
sites, because those are the places that switch hardest at the edge. Every other
stretch then takes the same share, the least that reaches the amount, at most 75%. A
quarter of every stretch stays free, split between its two ends, so that the cells on
either side can be sized up, and the ECO's buffers find room beside their drivers,
without taking decap out. On the 2.0 base (run W1) that is 53,120 decap cells holding 186.0 pF in
11,487 um2, 69% of the sites near the first places and 70% elsewhere.

What the decap counts in. Decap is physical only, like fill: it is not in the
utilization (which counts the cells, the taps and the macros), the netlist or the cell
counts, and it is in the power netlist and the GDS. The I/O ECO keeps it where it is:
its cells are fixed, and the ECO's legalizer puts new and resized cells in free sites
only. Our own count of the ECO would still charge any decap or spare that an ECO took
out (displaced), and its 3% is a share of the base's instances without fill, taps and
decap. The sign-off command counts the ECO its own way, over its placed cells, and
both figures are reported.

Scan and spares. The spare gates' faults cannot be tested: their inputs are tied and
their outputs open, so none of the 800 gates' stuck-at faults is observable, and the
spare flops' D inputs are held low. These are the only untestable faults that the
spares add; the flops shift with their chains.

From release 2.1, 21 gates and 2 flops of groups 66 to 69 are in use (see section
Release 2.1: first error in ERR_WAVE). What this section says of tied inputs, open
outputs and untestable faults holds for the other 857 spares.

Release 2.1: first error in ERR_WAVE
-------------------------------------

Errors tend to come in runs: a stream of bad descriptors, or an L2 that answers every
burst with SLVERR. Up to release 2.0 ``ERR_WAVE`` takes the wave of every DESC, LAST or
AXI error, so a driver that reads it after seeing ``ERR`` set finds a later wave than
the one that started the run. Release 2.1 keeps the first error and says which kind it
was, in bits that read 0 before (see the interface's section Registers). Nothing else
changes at the ports or in the registers, and no pin moves.

The rule. ``ERR_WAVE`` loads at a DESC, LAST or AXI error when none of those three
``ERR`` bits stays set through the same edge:

.. code-block:: text

   stays = err[2:0] & ~(err_write ? hold_data[2:0] : 0)
   load  = (ev_desc_err | ev_last_err | ev_axi_err) & (stays == 0)

Taking the clear of the same cycle into ``stays`` is what keeps ``ERR`` from showing a new
error beside the wave of a cleared one. The cases where events meet:

=============================================== =============================================
case                                            outcome
=============================================== =============================================
DESC, LAST or AXI bits all clear, new error     WAVE and KIND load
a bit set and not cleared, new error            both hold the first error
write of 1s clearing every set bit, new error   the new error loads, its bit is set
in the same cycle
write clearing some set bits, new error         both hold while any DESC, LAST or AXI bit
                                                stays
DESC and LAST in one cycle                      KIND 1 (DESC), the input export's wave
LAST and AXI in one cycle                       KIND 2 (LAST), the input export's wave
DESC or LAST with AXI in one cycle              the input's error wins, as the wave did
                                                before
CREDIT set, or a CREDIT error                   no effect on ``ERR_WAVE``
write of 1s to ``ERR``, no error                ``ERR_WAVE`` keeps its value
core reset                                      ``ERR``, WAVE and KIND clear
=============================================== =============================================

KIND sits in bits [15:14] rather than next to WAVE. The read path of bits 7 to 9, 11 and 12
reaches the response holding register over M5 in the 2.0 layouts, and a fix there would
have to route that net again above M4. Bits 14 and 15 read only ``DONE_COUNT`` today,
through one AND gate each, on M2 and M3.

The change is ``eco/err_first/rtl.patch`` and the testbench's ``eco/err_first/tb.patch``,
applied by make after release 1.1's patches to a copy in the build folder. The frozen
RTL stays as it is, and the patched copy is synthesized only as the reference for
equivalence.

The fix as gates. The fix is made on the 2.0 final netlists, which hold every net it needs:
the three event flops' outputs, the ``err`` and ``hold_data`` flops and their inverted
copies, the decoded ``err_write``, the core reset as seen by the ``err`` flops, the
``INDEX_WAVE`` decode and the read terms of bits 14 and 15. The six ``err_wave`` flops
load through one AO332 each, whose three terms are the AXI wave (selected by an AND3 of
no input error, reset released and an AXI error), the input wave (reset released and an
input error) and the held value (an AND3 of reset released and no error). The fix feeds
a ``load`` net, reset released and nothing staying, to the first two terms in place of
reset released, and drives the hold term from an OR of the old term with "reset released
and something staying". The same two nets load or hold the two KIND flops:

=========== ====== ==========================================================
gate        kind   function
=========== ====== ==========================================================
err_or      AND2   no ``err[0]`` and no ``err[1]`` (from the flops' QN)
err_any     NAND2  any of ``err[2:0]``
stay01      AO22   ``err[0]`` or ``err[1]`` set and its ``hold_data`` bit 0
stay2       AO22   ``err[2]`` set and its ``hold_data`` bit 0, or any set and no
                   ``err_write``
stays       OR2    a DESC, LAST or AXI bit stays set through the edge
first       INV    nothing stays
load        AND2   reset released and nothing stays
keep        AND2   reset released and something stays
hold        OR2    old hold term or ``keep``, now the hold term of ``err_wave``
code0       XOR2   KIND bit 0: DESC, or AXI alone (the two never meet)
last_axi_n  NOR2   neither LAST nor AXI
code1       NOR2   KIND bit 1: LAST or AXI, and no DESC
kind0/1     SDFHx1 the KIND register, one spare flop each
value0/1    INV    KIND from the flops' QN
next0/1     AO22   ``load`` and the code, or ``hold`` and the held value
wave_n      INV    not ``INDEX_WAVE``
read14/15   NOR2   KIND bit and ``INDEX_WAVE``
out14/15    XOR2   read term of bit 14 or 15 (``DONE_COUNT``'s term never meets
                   ``INDEX_WAVE``)
=========== ====== ==========================================================

Ten existing pins move: the ``load`` net replaces the reset input of the AXI select's
AND3 and of the input-wave term of the six AO332 cells, the hold term's AND3 output goes
to the new OR, and the two ``D`` pins of the response holding register's bits 14 and 15
move to the XOR outputs. No gate is left without a load.

``hold_data`` is written in the ``hclk`` domain. Its bits now reach the ``err_wave`` and
KIND flops through ``stay01`` and ``stay2`` as well as the ``err`` flops, and without
``err_write`` in front: while ``err_write`` is low, ``stay2`` holds ``stays`` high whenever a
bit is set, and with no bit set the ``hold_data`` terms are 0. The crossing is the
request holding register's, qualified by the synchronized request as for ``err``, and the
2.1 sign-off configurations list the new endpoints with it.

The spare flops have no reset, so the reset is built in front of ``D``, as the section
Spare cells and decoupling planned: both ``load`` and ``hold`` are low in a core reset, so
``next0`` and ``next1`` give 0 and KIND clears at the first edge of the reset, as the
synchronous clear of the other registers does. The flops stay on their scan chains, with
the chain order and length of 2.0, and their QN nets take the new loads beside the next
flop's scan input.

The spares. The four groups next to the register slave (66 to 69, within about 30 um of
the error logic) hold 44 cells: 32 logic gates, four buffers, four flops and four ties.
The fix takes 21 gates and 2 flops from them: all four AO22 and all four NOR2, three AND2,
two OR2, three XOR2, one NAND2 and four inverters. The nearest free AO22 and NOR2 are
then in group 70, about 50 um from the error logic and up to about 100 um from the
corner's far sites, so a later fix there would have to reach farther or use other kinds.
The layout checks report the spread of the free spares for that reason. A spare is passed over when a net that the fix would route again (its tie net,
or a flop's scan chain net) has wires above M4. No tie net reaches M5, but 40 of the 80
spare flops' scan nets do, since the chain hops from group to group, group 66's and 69's
among them. A later fix held to M2 to M4 can use only the other 38 free flops, or has to
let its mask set reach M5. The stage chooses each spare by query: every gate first takes the
nearest free spare of its kind, and then gates move to other free spares or swap with gates
of the same kind, from a fixed seed, while the estimated wire gets shorter. The longest new
connection, from a driver to its farthest load, is 41.8 um, on ``load``.

Layout. The stage runs on the final database of each 2.0 revision and makes the same
change on both, since the register slave is the same there. It moves no cell, so every
base layer and fill and decap cell stays. The fix's nets are routed in a session of their
own, in which every other net is held as special wiring with its exact shapes, on M2 to
M4 only; their wiring is then put into the database in place of theirs, and every other
net keeps its wires byte for byte. A net that the fix changes is routed again whole, so
each must have had no wire above M4 in 2.0, which the stage checks. This changes M2, M3 and
M4 and the vias V1 to V3, on the fix's 46 nets: 21 new, 19 that it taps or moves pins on,
four tie nets and two scan nets. M1, V4 and every layer above stay. Every new via from M1
to M2 lands inside the M1 shape of the pin it reaches, so the M1 mask stays too, and the
project's mask check holds each of them to that.

Timing. The longest new path starts at the core reset's copy beside the ``err`` flops or
at the ``err_write`` decode and runs through up to seven spare gates and the AXI select's
AND3 (``stays``, ``first``, ``load``, the AND3, ``code0`` and ``next0``) to a KIND flop. On
the 2.1 base at SS it keeps 197 ps of setup slack. The spare gates on it take 26 to 68 ps
each with their wires; the slowest is ``load``, an AND2 that drives 13 fF over about 42 um,
which is the one-gate fix of the section Spare cells and decoupling and lands at its
estimate. The ``err_wave`` flops keep 253 ps. At FF the shortest new paths are the KIND flops'
own hold loops (40.9 ps of hold slack) and the read path into the response holding
register, which the gated ``rsp_clk`` captures (38.1 ps), against 5.8 ps on the whole
block, so hold needed no new cell.

Equivalence. The KIND register of the patched RTL is ``err_kind``, and in the layout it is
two spare flops with their own names. The sign-off command's equivalence pairs registers
by function, not by name. The two XOR gates stand for ORs of terms that never meet in the
same cycle, and that holds for the logic alone (a DESC error clears the AXI select, and the
read index cannot be 4 and 7 at once), so no register invariant is needed.

Release 3.0: the 1.1 GHz grade
------------------------------

The shader core's faster bin runs ``clk`` at 1.1 GHz. Release 3.0 is the export unit for it:
release 2.1's function laid out again with a 909 ps ``clk``, in 2.1's outline and with 2.1's
pins, so that it takes the same place in the top's floorplan. Both revisions ship, the base
with the AXI4 port on the south edge and the I/O ECO revision made from it by the scripts of
``eco/``. Release 2.1 stays the 1.0 GHz part and is built as before.

What changes and what does not. The RTL is release 2.1's patched copy, unchanged (see RTL
below), synthesized again at the new period. The layout runs the flow of release 2.0 (scan,
80 spare groups, clock trees, decap, routing, GDS) with the grade's constraints and two
settings of the grade's own: hold is repaired before setup on the routes, and the decap
amount is derived again. The outline is 2.1's, 277.83 x 185.22 um, and the floorplan places
the macros, pins and power grid exactly as for 2.1. Since the spare cells are placed afresh,
all 80 groups are free again, and the first-error logic of 2.1 is ordinary synthesized logic.

Clocking. ``clk`` runs at 909 ps in functional mode, with the same 30 ps setup and 8 ps hold
uncertainty. In scan shift both clocks run at 5 ns as before. The testbench derives the
fabric clock from the core clock (``hclk`` is 2.5 ``clk`` periods), so at the grade's period it
runs ``hclk`` at 2.27 ns (440 MHz). The grade's functional constraints give ``hclk`` that
period too, which is tighter than the fabric's 2.5 ns, so that the testbench and the power
figure of sign-off run at the signed-off periods. Every ``hclk`` path of the grade meets
2.27 ns with more than 500 ps to spare, and hold does not depend on the period, so a top that
runs the fabric at 400 MHz loses nothing. The crossings between the clocks stay bounded to
one ``clk`` period, now 909 ps: a holding register is read at least two ``clk`` edges after
the synchronized request first appears, about 1.8 ns after its load, and only the two trees'
spreads come off that margin. The project's ``make v30-clock-ratio`` runs the register and
reset runs of the testbench at the top's own ratio (``hclk`` 2.5 ns against ``clk`` 0.909 ns)
over 29 start phases, on a copy of the testbench in which only the ratio line changes.

The tree keeps the limits of Clocking and scan with one change. The spread limit was 8% of
the 1.0 GHz period, and the grade's is 8% of 909 ps, 72 ps at every corner. The insertion
limit of 350 ps stands: it bounds what the top adds to its own tree and the gap between
corners that it follows, neither of which depends on the period. A port register's clock
may lie 5% of the period from the mean, 45 ps, where the 1.0 GHz part allowed 50.

Port budgets. The external delays are the 1.0 GHz part's, because the top's wires and flops
outside the block do not get faster with the core clock, so the time left inside the block
shrinks by the full 91 ps.

============================== ====== ============= ============= =============
ports                          clock  delay (ps)    left at 1.0   left at 1.1
                                                    GHz (ps)      GHz (ps)
============================== ====== ============= ============= =============
``rf_`` inputs, base           clk    400           570           479
``rf_`` inputs, ECO            clk    500           470           379
``rf_ready``                   clk    400           570           479
``ring_``, ``done_``,          clk    450           520           429
``cred_``, ``col_``
``axi_`` inputs                clk    400           570           479
``axi_`` outputs, base         clk    400           570           479
``axi_`` outputs, ECO          clk    500           470           379
``ahb_``                       hclk   1,000         1,425         1,197
============================== ====== ============= ============= =============

The ECO's 379 ps are the tight case. A register-file input runs through its port buffer and
up to six gates of the ready and entry decode to a skid entry, about 233 ps at SS, and the
capture flop's setup and its early clock against the late reference take another 80 ps. That
leaves about 67 ps for the hold cells that the zero minimum input delay asks for at FF, so
those must sit on the short branches rather than on the port net or a shared ``D`` pin. The
layout of the base therefore works to the ECO's 500 ps on the ``rf_`` inputs and ``axi_``
outputs, as at 1.0 GHz, with hold repaired first on the routes so that setup repair sees the
hold cells. On the ECO side the longest output is not a plain flop and buffer: ``axi_awvalid``
and ``axi_wvalid`` are gated by the drain reset synchronizer (release 1.1), about 170 to 190 um
from the east-edge pins, through three buffers, the gate and the port buffer. The ready
inputs that reach a clock gate's enable (``axi_wready``, ``ring_rsp_ready``) lose the gate's
early clock, about 110 ps, against the table. Sign-off times every one of these paths; the
figures are at the end of this section.

What release 2.1 gives at 909 ps. Timed at 909 ps with the grade's constraints by the flow's
own timing (SS, 5% derates) on the routed layouts of runs X1 and X2, release 2.1 misses by
60.7 ps, on 25 endpoints of the base (433.7 ps of TNS) and 39 of the ECO revision (721.0 ps).
At 1.0 GHz the same timing gives 30.3 ps where sign-off gives 38.9 ps, so sign-off reads these
layouts about 9 ps better, and by up to 30 ps on single port paths. Hold does not depend on
the period (6.6 ps at FF) and scan shift keeps its own clocks. The endpoints under 60 ps fall
into these classes (base, with the ECO revision in parentheses where it differs):

=========================================== ========= ======= ========== =================
class                                       endpoints failing worst (ps) bound by
=========================================== ========= ======= ========== =================
packer E2 to E3, ``normalized_q`` to        19        5       -60.7      gates
``result`` (lanes 1, 4, 7)
swizzle E1 to packer E2 (all 16 lanes)      81        16      -31.9      gates
compaction ``cp_slot_valid``                3         1       -19.9      gates
packer E2 to E3, ``coarse_select_q``        9         2       -12.9      gates
reset gating to ``ring_req_ready``          1         1       -5.0       wire and clock
                                                              (-10.0)
``rf_`` inputs (ECO: 500 ps)                1 (22)    0 (13)  +53.5      port and hold
                                                              (-46.5)    cells
``axi_`` ready inputs                       5 (11)    0 (1)   +39.0      wire
                                                              (-1.1)
ring request inputs                         25        0       +1.2       port and hold
                                                                         cells
ring allocation (sequencer room counts)     7         0       +16.1      gates
compaction to coalescer, E1 issue, AXI      63        0       +25.3      gates and wire
write pointers, ring read data
=========================================== ========= ======= ========== =================

The worst path runs from a convert stage's ``normalized_q`` bit through the select of the
17-bit word (fanout 18, then 17 through two inverters), the shift and the rounding increment
to ``result``: 26 levels, 889 ps of cells and 6 ps of wire over 11 um, with 15 ps of net clock
skew after common-path credit. Every lane has the same logic, and only three lanes are under
60 ps, so the lanes differ by what repair gave them, not by structure. The gate-bound classes
are 15 to 26 levels deep with at most 6 ps of wire, and no class is bound by the tree (4 to
32 ps of net skew between registers). The ECO revision's ``rf_`` paths are already SLVT; they
lose 117 ps in two hold cells on the port net and the shared ``D`` pin and about 46 ps to the
early-late split between the reference register and the capture flop. No SRAM path is under
60 ps (estimate, typical-only views).

Why runs of the same flow land 40 to 100 ps apart. Runs R9 (+102.9 ps at sign-off), W1
(+38.9) and WC (+16.2) share the frozen logic, and W1 and WC the same netlist; W1 adds the
spare groups and the decap. Their worst paths are the packer's convert stages in all three,
and these are bound by gates, so placement and the wire estimates move them little. Two
repairs decide them. The repair behind the clock tree resizes the whole design, not only the
failing paths: it gives slack back for area and leakage on paths above its margin, so a lane
lands wherever that repair stops (+40, +34 and +17 ps in R9, W1 and WC), and the tree's
clocking of capture registers 44 to 51 ps before their launch registers costs every such path
15 to 37 ps after common-path credit. The repair on the routes then decides the rest. It runs
setup first and takes the whole setup repair back when that repair costs hold slack, and at
that point hold has not yet been repaired on the routes. In R9 it was kept and took the design
from +13.4 to +84.8 ps. In WC it reached +36.8 ps and was then taken back whole, because a scan
input pin was 8.5 ps short of hold, and WC ended at +16.2. In W1 it never ran, since the
estimate was already above its aim. Rebuilt from WC's tree database with hold repaired before
setup on the routes, the same netlist reached +98.7 ps (flow timing), and a larger repair
margin instead gave only +40.3 ps, because the repair aims at its margin and gives back what
lies above it.

So the grade repairs hold first on the routes, then setup, then hold again, as the tree's
stage already orders setup, hold and setup; the setup repair then no longer meets a hold miss
it has to give way to. The earlier releases keep the old order, so that they rebuild bit for
bit. Three things still move a run and are not removed by the order: where the tree's repair
stops, the tree's own skew on the gate-bound paths, and the gap between the estimates on the
routes and the extracted wires, up to 50 ps worse on the coalescer's line-data paths in R9.
The grade's four runs (Y0, Y0H, Y0C and Y1 in runs/release_3_0.rst) show what is left: at the flow's
final timing they end between +21.0 and +44.1 ps, and none of their repairs was taken back.

Remedies. No class needs an RTL change or a new floorplan.

* The gate-bound classes (packer, compaction, ring allocation) are fixed by sizing and Vt on
  the paths themselves, which the repairs do path by path. An in-memory trial on X1 that
  moved only the 2,022 cells of the paths under 60 ps to SLVT met 909 ps with 6.5% SLVT; the
  grade's own layout needed less (2.1%), so no blanket swap is used.
* The port paths are repaired at the ECO's budgets in the base, with hold repaired first
  (above), and the ECO repairs the AXI4 paths at the east edge.
* The wire-bound paths (``ring_req_ready``'s reset gate, ``col_last`` 170 um from its pin, the
  AXI4 ready trees) get buffers and sizing from repair; the pins cannot move. The route from
  ``ring_req_ready``'s gate crosses the bank row, where no buffer can stand, so its repeaters
  sit in the channels at either end.
* The beat-to-ring path and ring allocation keep their cycles. Ring allocation was 16.1 ps
  clear at 909 ps before any repair, and the E1 issue into the sequencer 44.1 ps. The testbench
  measures the 8-cycle rule and the one-cycle allocation in cycles, which the RTL alone
  decides, so the timing of these paths in the grade's layouts is what shows that they still
  fit (see the figures below).

SLVT and leakage. The layout checks hold SLVT to 35% of the standard cells. By the kit's
Liberty a cell leaks about 10 times as much in SLVT as in LVT at TT (6.4 times at SS), and an
RVT cell a tenth of the LVT one (a seventh at SS). SS at 100 C leaks 9 to 10 times TT in LVT,
14 in RVT and 6 in SLVT. At the 35% limit the standard cells would leak about five times what
2.1's do at TT. The repairs choose the flavour path by path and leave about 72% of the cells
RVT, and the grade's base ends at 2.1% SLVT, below 2.1's 3.3%, so its standard cells leak
less than 2.1's (figures below). ``make leakage-report`` sums the Liberty leakage of every
cell by flavour at TT and at SS, one corner a session.

Decap. The amount follows the method of Spare cells and decoupling, on the grade's own
power at 1.1 GHz (sign-off's power run of the first trial layout of the grade at the
testbench's workload, TT, SRAMs apart): 22.8 mW of logic, of which the clock tree (5.16 mW),
the clock gates (0.39 mW) and the registers' own clocking (8.41 mW) switch at the edge. That
is 18.1 pC an edge at 0.7 V, and over the same 150 ps window the average current brings
4.9 pC, so 13.2 pC must come from decap. With the 70 mV droop that is 189 pF, against 186 pF
at 1.0 GHz: the charge at each edge grows a little with the larger tree, and the higher
average current covers more of it. The grade's tree spreads 55 ps at SS, so the 150 ps window
still holds. At the placement rule's 75% cap per stretch the free sites of the base hold about 189.6 pF, so
189 pF fits with little room; the stage places what fits under the cap, and the layout check
fails an amount below 189 pF rather than the cap giving way, because the free quarter of each
stretch is kept for the ECO's buffers.

Power. At the workload (TT) the grade's base draws 100.2 mW: 23.1 mW in the logic and
77.0 mW in the twelve SRAMs, which is their Liberty power (about 3.1 mW each) and the 3.3 mW
each that the limits add for the IR drop analysis. Release 2.1's base draws 91.6 mW, 21.4 mW
of it in the logic, at 1.0 GHz.

RTL. None. No path report called for a change: the grade's first trial met 909 ps after
routing with the flow of 2.0 as it was (+42.6 ps, run Y0), and every later run met it too. The
grade's RTL is therefore the RTL of release 2.1, and ``fast/fast.mk`` copies it with 2.1's
patches; a patch of the grade's own would be applied after them.

Hold, the register handshake and the 8-cycle rule at the faster clock. Hold does not depend
on the period, and the grade repairs it at FF with the same margin; cells upsized or moved to
SLVT for setup are faster at FF too, which repair sees. The register handshake's request and
acknowledge each pass a two-flop synchronizer, and the holding registers are read two edges
of the capturing clock after they load, so the protocol holds at any ratio of the clocks; at
the grade an access takes fewer nanoseconds and the same number of edges. The testbench runs
every run at the grade's period on the RTL and the netlists, and the cycle counts it measures
(the beat-to-ring latency, the one-cycle allocation, the parameter export rate) are those of
release 2.1's RTL.

Figures. Sign-off's figures of the grade's two revisions (runs Y1 and Y2) against release
2.1's (X1 and X2), at SS in functional mode unless named:

=============================== ================ ================ ================ ================
figure                          X1 (1.0 GHz)     X2 (1.0 GHz)     Y1 (1.1 GHz)     Y2 (1.1 GHz)
=============================== ================ ================ ================ ================
setup, worst                    +38.9 ps         +38.9 ps         +53.5 ps         +27.7 ps
hold, worst (FF)                +5.8 ps          +5.8 ps          +4.5 ps          +5.6 ps
ring allocation, worst          --               --               +64.9 ps         +64.9 ps
``rf_`` inputs, worst           --               --               +128.8 ps        +27.7 ps
``axi_awvalid``, ``axi_wvalid`` --               --               +243.7 ps        +100.6 ps
SLVT share                      3.3%             3.5%             2.1%             2.3%
cell area                       11,287 um2       11,287 um2       11,271 um2       11,273 um2
utilization                     56.7%            56.7%            56.7%            56.7%
hold cells                      4,127            4,127            3,865            3,865
wire                            797,428 um       828,967 um       800,320 um       832,416 um
power at the workload (TT)      91.6 mW          91.6 mW          100.2 mW         100.2 mW
standard-cell leakage, TT       85.6 uW          86.3 uW          72.1 uW          72.8 uW
standard-cell leakage, SS       720.2 uW         724.3 uW         644.1 uW         648.4 uW
static IR drop, worst rail      0.75%            0.75%            0.81%            0.81%
=============================== ================ ================ ================ ================

The leakage is the Liberty figure of the standard cells (``make leakage-report``); the twelve
SRAMs add 1.55 mW at TT by their typical-only views, and the decap about 0.8 uW.

Clocking and scan
-----------------

``clk`` enters at the west edge centre and ``hclk`` at the north edge. The ``clk`` tree
runs along the lower half and rises into each bank channel. The SRAM clock pins hang
on the tree a level or two above the leaves of their channel registers, so the macros
are clocked 20 to 60 ps early. The write hold of the macro views is 50 ps, which with
the 8 ps uncertainty and the 10% derate asks for 63 ps at the SRAM pin. A channel flop
gives 42 to 47 ps of clock-to-output at FF, so with the early SRAM clock every one of
the 1,908 SRAM inputs meets hold with about 9 ps to spare and few hold buffers are
needed (estimate, typical-only SRAM views). The read path gives up nothing: the macro's
218 ps access time (240 ps derated) starts 30 ps early, which leaves over 600 ps for
the read muxes and wires (estimate, typical-only SRAM views).

The tree is held to these limits, which the layout checks of ``make signoff`` measure on
the final layout, one corner at a time, over the registers' clock pins:

====== ================================= ===================================
clock  insertion delay at SS             spread (latest minus earliest)
====== ================================= ===================================
clk    at most 350 ps                    at most 80 ps at every corner
hclk   at most 250 ps                    at most 40 ps at every corner
====== ================================= ===================================

Port budgets count from the mean clock arrival at the port registers, not from the
clock port: the constraints place the external delays on the clock as it reaches the
registers, so the insertion delay itself costs no port any time, and the top balances
its own tree to the block's insertion delay (see the integration notes). What a port
register's clock does cost is its distance from that mean, which the sign-off command
holds within 50 ps. The insertion limit bounds what the top must add to its tree to
match the block at the slow corner, and the gap between the corners that it has to
follow, about 120 ps at 350 ps. The spread costs setup and hold between registers
directly, and 80 ps is 8% of the ``clk`` period. ``hclk`` reaches only the register slave's 59 flops.

Hold buffers are budgeted at 5,500, about 11% of the planned cells. The layout
checks of ``make signoff`` trace every hold cell that repair adds to the registers or
ports that launch its path and the registers that capture it, and sort them by cause.
On run R6 (3,785 hold buffers) two thirds sat behind the register-file inputs: 2,532
for 581 ports, about four each. The cause is at the port, not in the tree. Each
input has a minimum delay of zero from the registers' mean clock arrival, while its
capture register is clocked through the same tree with the 5% derate, so at FF the
capture edge can come about 25 ps after the reference's early edge, and the 8 ps
uncertainty and the flop's 8 ps of hold come on top. The capture registers' leaves
lie within 10 ps of the mean, so placing them on earlier leaves would not help. The
platform bars the kit's delay cells (its ``*xp*`` sizes), so repair filled each 30 to
40 ps with three or four weak buffers. Hold repair may now use the delay cells
(``HB1xp67`` to ``HB4xp67``). Run R7 then needed 2,865 hold cells, 1,832 of them at
the register-file inputs, in 193 um2 instead of 328 um2. The count moves by a tenth or
more between runs whose trees differ a little: the signed-off layout of run R9 has
3,685 hold cells in 263 um2, 1,810 of them at the register-file inputs. In R9 the rest are scan shift links from one flop's QN to the next one's SI (800),
register-to-register paths across leaves or clock gates (1,026) and 47 at the ring,
credit, color, AXI and AHB inputs.

The SRAM clock pins are judged by the same checks: at every corner each SRAM must be
clocked ahead of the mean arrival of the registers that write it. The flow moves a
SRAM's clock up the tree a net at a time until it is 20 ps ahead at the worst corner.
In run R5 the burst RAMs were 21 to 37 ps late, because the flow then moved a late
SRAM up only once, and it now climbs until the lead is met. From run R6 on the
burst RAMs' first candidate net already gave them 26 ps or more at the worst corner,
and the ring banks climbed one net. In run R9 the SRAMs are 18 to 36 ps ahead at FF
and 32 to 55 ps at SS, the burst RAMs 26 to 30 ps and 45 to 49 ps. The SDC sets no
slew limit on clock paths, so clock-pin slew is held only to the library limits that
the sign-off command checks.

Clock gates are the kit's ICG behind two wrappers. ``clock_gate`` ORs the synchronized
reset into its enable, so registers behind it see their reset even when their own
enable is idle. ``clock_gate_keep`` has no reset term and serves registers that must
hold their value through a reset (burst FIFO rows, the W holding register, crossing
data) or have no reset at all (pipeline data). Both take ``scan_en`` as the test
enable.

Full scan uses 16 chains, stitched by location after global placement. Chain 15 holds
the ``hclk`` flops and chains 0 to 14 the ``clk`` flops, 1,184 or 1,185 each from
release 2.0 on, the spare flops among them. Reset
synchronizers and the first stage of every synchronizer stay off the chains. In scan
shift both clocks run at 5 ns, and case analysis holds ``scan_en`` at 1 and every
reset inactive.

Resets
------

Each of the three resets is asserted asynchronously and released through a two-stage
reset synchronizer in its own domain, which asserts its output at once and releases it
at the second edge after the port rises. Flops reset synchronously from these outputs,
so they run again from the third edge. The fabric domain sees the core reset as
``core_rst_fab``: ``core_rst`` is registered once in ``clk`` and then passes a plain
two-flop synchronizer in ``hclk``. The register is there because ``core_rst`` combines
several flops and the crossing check wants a single source flop. The core domain needs
no copy of the fabric reset. The signals are listed in *Alvine-EXP pipeline and
internal buses*, section Resets inside the block.

=========== ===================================== ======================================== ==================================
reset       resets                                keeps                                    ports while in reset
=========== ===================================== ======================================== ==================================
``rst_n``   the core domain: input, pipeline,     ring and burst RAM contents, crossing    ``rf_ready`` and ``ring_req_ready``
            sequencer, ring read side, color      data, the AXI write side (it drains),    low at once; ``done_valid``,
            unit, coalescer lines, ``CTRL``,      the fabric domain                        ``ring_rsp_valid``, ``col_valid``
            ``ERR``, counters, core half of the                                            low from the first edge; AXI
            crossings                                                                      finishes its owed bursts
``por_n``   as ``rst_n``, and the AXI write side  the RAM contents, the fabric domain      also ``axi_awvalid``,
                                                                                           ``axi_wvalid`` low at once
                                                                                           (release 1.1; from the first
                                                                                           edge in release 1.0)
``hresetn`` the AHB slave and the fabric half of  the core domain, which keeps running;    ``ahb_hreadyout`` high, OKAY
            the crossings                         ``CTRL`` keeps its value                 from the first ``hclk`` edge
=========== ===================================== ======================================== ==================================

While the core domain is in reset, an AHB access to one of its registers ends with an
ERROR response and ``ID`` still answers. Credits and completion pulses that arrive
while ``core_rst`` is high, the AXI drain included, are ignored. That is safe because
``rst_n`` also resets primitive setup and the color-link receiver, and every export
that a completion pulse could name was abandoned by the reset. No port takes a
transfer while the logic behind it is in reset: the two ready outputs are gated by the
asynchronously asserted reset ahead of the port buffer, the valid outputs are cleared, and
the AXI side is not in reset while it drains.

Resets at power-up. Both ``por_n`` and ``hresetn`` must be asserted at power-up,
``por_n`` together with the reset of L2, and ``rst_n`` alone is not a power-up reset.
The AXI write side is cleared only by ``por_n``, so its row pointers, ``axi_awvalid``,
``axi_wvalid``, ``axi_wlast``, ``axi_bready`` and ``drain_busy`` keep their power-up
values through a reset by ``rst_n`` alone, and the drain starts from them. Because
``drain_busy`` holds ``core_rst``, the core domain can then stay in reset for ever,
waiting for B responses that L2 does not owe, or the drain can offer a burst with a
random address, data and strobes. In a four-state simulation of the netlist these AXI
outputs, ``core_rst``, ``rf_ready`` and ``ring_req_ready`` stay unknown after ``rst_n``
rises. ``done_valid``, ``ring_rsp_valid`` and ``col_valid`` are cleared while ``rst_n``
is low, but they can become unknown again once traffic is offered.
The fabric domain is reset only by ``hresetn``, so ``ahb_hreadyout`` and ``ahb_hresp``
are unknown until it has been asserted. Even after it, an access to a core register
makes them unknown while ``core_rst`` is unknown, because ``core_rst_fab`` decides the
ERROR response.

Once ``por_n`` and ``hresetn`` have been asserted, the AXI write side and the fabric
domain are known, and the rest of what ``rst_n`` keeps is data: the ring and burst RAM
contents, burst FIFO rows and export FIFO entries, the W holding register, the
crossing data holding registers and the pipeline data registers. None of these
reaches a control output before it has been written. For example, a read of a ring
entry that was never written returns unknown ``ring_rsp_data``, which is not a control
output. The four-state testbench checks that every control output is known after the
power-up reset and after each reset alone in mid-traffic.

Register crossings. Each access to a core-domain register is a four-phase handshake.
The fabric side loads the address and write data into holding registers, then raises
a request flop. The core side sees the request through a two-flop synchronizer,
performs the access in one edge, loads the read data into its own holding register
and raises an acknowledge. The fabric side sees the acknowledge through a two-flop
synchronizer, ends the transfer and drops the request, and the core side drops the
acknowledge when it sees the request low. A new request waits until the acknowledge
is seen low. The holding registers are not reset. The fabric half clears its request
at the first ``hclk`` edge in reset, because the slave's state flops reset
synchronously from the ``hresetn`` port. The core half clears its acknowledge from
``core_rst``, and after a core reset it answers only a request that it has seen low
since the reset, so a request left high across the reset is never taken for a new one.
A fabric reset does not reach the core half at all: it drops its acknowledge when it
sees the request fall, within 3 ``clk`` edges, as at the end of any transfer. A
transfer that is waiting for the core when the core reset asserts ends with ERROR once
``core_rst_fab`` is high. Since a falling request is never a new access, a write
caught by a reset is either performed whole or not at all.

The slave's state, request and response flops take the ``hresetn`` port itself as a
synchronous clear. Its release is synchronous to ``hclk``, but its assertion is not,
so at the edge where it falls some of these flops can take the reset and others their
next value, and ``fab_rst`` can reach the dispatch logic of different flops at
different times. The request holding register is therefore loaded wherever a request
may rise next, without the ``fab_rst`` term, and never while the request is high. A
request that rises at that edge then carries the data it was raised with, and a mixed
state lasts one edge, because ``hresetn`` is low for at least 2 ``hclk`` cycles. An
earlier form loaded the register from the next state alone, and a fall of
``hresetn`` between a write's wait and busy states could reload it under a high
request with the bus's data of the reset cycle.

Minimum lengths. Times run from the assertion of the reset at t = 0. The capture
window of a synchronizer flop is w, a few tens of ps, and a flop's clock-to-output
plus setup is about 0.1 ns at SS.

* ``rst_n``. ``core_rst`` rises at once and falls no earlier than the second ``clk``
  edge after ``rst_n`` rises at t = L, so after L + 1 ns. Its registered copy takes it
  at the first ``clk`` edge (by 1 ns + w) and drops it one edge after ``core_rst``, so
  it is high for more than L + 1 ns - w. The fabric side must see this pulse: a
  transfer that was waiting for the core when the reset cleared the core half is ended
  only by ``core_rst_fab``, with ERROR, and would otherwise wait for ever. A plain
  synchronizer is sure to catch a pulse longer than its period plus w, so
  L + 1 ns - w must exceed the ``hclk`` period plus w, which a reset of at least one
  ``hclk`` period meets. ``core_rst_seen`` must also catch ``rst_n`` for the drain,
  which needs one ``clk`` period plus w. The minimum of 8 ``clk`` cycles (8.0 ns)
  leaves over 6 ns with the fabric's 2.5 ns. The fabric side need not drop its request
  before the core leaves reset, because the core half waits to see the request low.
* ERROR window after a core reset. ``core_rst`` falls at a ``clk`` edge X, its
  registered copy one edge later, the synchronizer's first flop takes that at an
  ``hclk`` edge by X + 3.5 ns + w, and ``core_rst_fab`` falls at the next ``hclk``
  edge, by X + 6 ns + w. An access whose address phase ends at that edge or earlier
  still gets ERROR. *Alvine-EXP interface* allows 4 ``hclk`` cycles (10 ns) for it.
* ``por_n``. It reaches ``core_rst`` and the fabric copy exactly as ``rst_n`` does, so
  its minimum is the same. ``drain_rst`` needs one edge of it.
* ``hresetn``. ``fab_rst`` rises at once, and the fabric half clears its request at the
  first ``hclk`` edge in reset, at t_h (2.5 ns at most). The core half sees the request
  low through its synchronizer and drops its acknowledge within 3 ``clk`` edges, by
  t_h + 3 ns + w. After ``hresetn`` rises at t = L, the slave holds a new transfer
  until ``fab_rst`` ends, and then reads the acknowledge as its synchronizer sampled it
  at the first ``hclk`` edge after L. That sample must be low, or the old acknowledge
  would end the new transfer, so the first edge after L must come later than
  t_h + 3.1 ns. With the minimum of 2 ``hclk`` cycles (5 ns), L is past
  t_h + 2.5 ns, so that edge comes at t_h + 5 ns or later, 1.9 ns after the
  acknowledge has fallen. ``fab_rst`` then lasts at least 3 ``hclk`` edges, and the
  slave's flops that reset from the port see at least 2 edges in reset, where one is
  enough.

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
forced open by a reset does not overwrite data that the drain must still send. A B
response with an error that is taken during the drain is not reported, because its
export was abandoned by the reset and gets no done.

AHB after ``hresetn``. The slave's state flops, the request flop, ``ahb_hreadyout``
and ``ahb_hresp`` reset synchronously from the ``hresetn`` port rather than from the
synchronized ``fab_rst``, so a transfer whose address phase ends in the first or
second ``hclk`` cycle after release is captured. ``ahb_hreadyout`` is then held low in
its data phase for two or one edges, until ``fab_rst`` ends, and an ``ID`` read waits
as well. Because the port drives these flops as data, the paths from ``hresetn`` to
them are timed: the constraints bound them with ``set_max_delay`` at the ``hclk``
period less the AHB budget. ``ahb_hreadyout`` and ``ahb_hresp`` are high and OKAY
from the first ``hclk`` edge after ``hresetn`` falls.

Done order and credits
----------------------

Wavefront age is the order in which the shader sequencer issues exports to this
block, oldest wavefront first. Acceptance order is therefore age order, and the block
carries no age of its own. The done queue is a FIFO of 32 entries, filled at
allocation and emptied from the head, so an export that finishes early (a parameter
export behind a memory export waiting for B responses, for example) waits for every
older one.

A back end marks its export complete with a pulse, and the head of the queue leaves on
the done port at the edge after it was complete, one export an edge. ``ring_done`` is
registered from the E7 write of the last entry, so that done leaves 2 edges after the
write. ``col_done`` is high in the cycle after the edge that drives the last link
word, so that done leaves 2 edges after it. ``mem_done`` is registered from
``b_taken``, itself registered from the last B handshake, so that done leaves 3 edges
after the last B. ``drop_done`` is a registered pulse in the cycle after E1 takes the
last beat of a discarded export, so that done leaves 3 edges after the beat was
accepted. Several exports can become done in one cycle, and the port then reports them
on consecutive edges. The rule that *Alvine-EXP interface* states, and that the
protocol models checked, is therefore: a done leaves within 3 edges after its export
is done, or on the edge after the done of the export before it, whichever is later.

Ring space is allocated in acceptance order, so entries are allocated in age order and
a reader, which reads only exports that are done, frees them in that order. Credits
are plain counts, and a count always frees the oldest allocated entries. A done out of
age order could let a reader free entries of a younger export while an older one still
owns the entries before them, but with exports accepted in age order and reported in
acceptance order that collision cannot arise at the ports as specified. Credits that
would push the free count above the ring size saturate it and set ``ERR.CREDIT``.

A reader may credit an entry only after it has taken every read response that carries
it. A credit for an entry whose request has been taken but not yet answered would let
the next allocation overwrite the entry before its bank read, and the response would
carry the new export's data. The block cannot see this, so the rule stands in
*Alvine-EXP interface*, section Export done and reader credits.

Reference model
---------------

The reference model in ``model/`` follows the block at transaction level: ring
allocation and contents with credits, color-link words and credits, AXI bursts with
their strobes, done order and fields, and the registers as the AHB side sees them. It
converts in integer arithmetic, bit for bit as *Alvine-EXP interface*, section
Conversion rules, says. It has no notion of cycles, so the testbench tells it when a
first beat was accepted, when credits and B responses arrive, and which bursts had
been offered when a core reset asserted. An error response to a drained burst is not
reported, as in the block. Its tests run with pytest or as
``python3 tests/test_model.py``.

Note that in the normalized formats the only input that falls exactly halfway between
two codes is 0.5 (or -0.5), and its result, 128 for UNORM8 for example, is the same
whether ties go to even or away from zero. Ties to even can only be told apart in
FP16.
