Alvine-EXP design review
========================

The plan was reviewed before design work began, by working concrete cases through it
and recomputing its budgets, and the reset and ordering changes that followed were
reviewed again in the same way. Each row below is one fault that was shown with a
failing case, with the fix now in *Alvine-EXP specification* or *Alvine-EXP
interface* and the test or run that covers it. Rows 1 to 12 come from the review of
the plan, rows 13 to 18 from the review of the changes, and rows 19 to 26 from the
review of the I/O ECO plan (section I/O ECO revision of the specification), which
worked the east-edge pin counts, the budgets at SS and FF, the clock-tree identity and
the 3% count through it. Rows 27 to 34 come from the review of the release 1.1 plan
(section Release 1.1 of the specification), which worked each reset alone and
together, scan shift with the resets held and the new paths' timing at SS and FF in
both revisions through it, and rows 35 to 39 from the review of release 1.0 itself.
Rows 40 to 49 come from the review of the release 2.0 plan (section Spare cells and
decoupling of the specification), which worked the room left after the decap, routing
over decap and spares in the compaction region and the ring channels, the utilization,
the tie cells, the spare flops in the tree and the ECO's frozen tree, the ECO's count
where its cells meet decap, a later metal-only fix, and the decap and pitch
derivations through it. Rows 50 to 58 come from the review of the release 2.1 plan
(section Release 2.1: first error in ERR_WAVE), which evaluated the gate list as logic
through every collision, the spare flops' reset and scan, hold at FF, the equivalence
of the spare flops, antennas and what the frozen comparison counts. Rows 59 to 73 come
from the review of the release 3.0 plan (section Release 3.0: the 1.1 GHz grade), which
recomputed the budgets at 909 ps, followed the ECO's 379 ps across the die on release 2.1's
paths, and worked the SLVT share and its leakage, hold at FF, the 8-cycle rule, the register
handshake at the faster ``clk`` and the decap through it. Runs named Y are release 3.0's, Y1
the base and Y2 the ECO revision. Runs named V are
release 1.1's: V1 the base revision and V2 the ECO revision; runs named W are release
2.0's, W1 the base and W2 the ECO revision; runs named X are release 2.1's, X1 the base
and X2 the ECO revision. Runs named R belong to the base revision, runs named E to the
ECO revision. Both revisions share the RTL and the testbenches, and the sign-off
of each runs every bench run, so rows 1 to 18 are covered in both; a row on the layout
names a run of each.

The bench runs named below are runs of the top-level testbench (workload, formats,
latency, latency_full, backpressure, ring_wrap, done_order, illegal, ahb, resets_alone, resets_min,
axi_drain). Runs named "directed run" belong to the second, directed testbench
(credit_hold, w_first, done_timing, unaligned, axi_reset, por_ahb, fp16_merge,
mem_stall), which replays the protocol models' counterexamples and these rows' cases.
Some checks are made in every run: done order and fields at every done,
the done deadline of the discarded, color and memory exports at the head of the
queue, ``rf_ready`` low after a two-pass beat, every ring response, link word and W
beat against the bench's own expected data, and the ports during reset. A random
start state comes from the sign-off's bench runs, which start every run from random
states, and not from the testbench itself. Where a check is not yet made, the row
says so.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 32 28

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With ``rf_ready`` a plain flop, the beat after an FP32 vec4 position beat is
       taken before its type is seen. It waits for the single-port position banks and
       its second half commits 9 cycles after acceptance, over the 8-cycle limit. Every
       beat at 8 lanes does the same.
     - serious
     - The next state of ``rf_ready`` decodes ``rf_valid`` and the type, format and
       mask fields straight from the port, so ready is low in the cycle after every
       two-pass beat. About 440 ps remain for it at the ECO's 500 ps input delay.
     - bench run latency (position exports after parameter exports and from idle, at
       the chosen lane count)
   * - 2
     - A one-component UNORM8 parameter export fills entry 0 only with beat 3, so the
       bytes of beat 0 commit 10 cycles after acceptance (14 at 8 lanes), and a gap in
       ``rf_valid`` delays them without bound.
     - serious
     - A partial entry is written as soon as it reaches its channel and again, whole,
       when it fills. The macro models overwrite, and done follows the last write.
     - bench run latency (every S from 1 to 16, with gaps inside exports, ring read
       through the read port at the 8-cycle limit), bench run formats (ring contents
       for every S)
   * - 3
     - An FP32 vec4 memory export at 0x1020 leaves line 0x1400 open. Its done waits for
       a 17th B response that needs a later export to close the line, 32 parameter
       exports fill the ring behind it, the reader gets no done and returns no credit,
       and allocation stalls for ever.
     - serious
     - Both open lines are closed on the last beat of every memory export, and partial
       lines are written with their strobes. Lines merge only within one export.
     - protocol model of the export messages (deadlock check), bench run done_order
       (unaligned memory export followed by parameter exports), reference model tests
   * - 4
     - With ``axi_wready`` only registered, the W register cannot advance on the edge
       that completes a transfer, so a beat is sent twice or its data changes under
       valid. AW, the ring response and an AHB IDLE transfer fail the same way.
     - serious
     - ``axi_awready``, ``axi_wready`` and ``ring_rsp_ready`` drive their output
       registers' load enables through a buffer tree (about 170 ps against 544 ps).
       HREADYOUT and HRESP are decoded from HSEL, HTRANS and HREADY into their flops.
     - bench run backpressure (ring and AXI readies toggled every cycle and random),
       bench run ahb (IDLE and back-to-back transfers), and the port budgets in the
       sign-off slack check at every corner (run R5)
   * - 5
     - A burst has its AW and one W beat accepted when ``rst_n`` falls. L2 still waits
       for WLAST and takes the next beat after reset into the old burst, and old B
       responses are counted against new exports. Reader credits for 1,024 unread
       entries come back after reset and push the free count to 3,072.
     - serious
     - ``rst_n`` also resets primitive setup and the color-link receiver, so credits
       restart on both sides. L2 is not reset: the AXI side finishes every owed burst
       and takes its B response before the core domain leaves reset, and ``rf_ready``
       stays low until then.
     - bench run axi_drain (``rst_n`` in mid-burst with slow B responses, then an
       export in the first cycle after reset), bench run resets_alone
   * - 6
     - ``hresetn`` falls just after a write handshake starts. The core side can load
       the 32 bits while they clear, and a cleared toggle reads as a new write. During
       a core reset an AHB access to a core-domain register waits for an acknowledge
       that never comes.
     - serious
     - The crossing is a four-phase handshake over holding registers that are not
       reset, so a falling request is never a new write. ``hresetn`` clears the
       fabric half, and the core half drops its acknowledge when it sees the request
       fall. A core reset clears the core half, which then answers only a request
       that it has seen low, and reaches the fabric side through a register and a
       synchronizer, so that core-domain accesses end with ERROR while the core
       domain is in reset. The minimum lengths are derived (``rst_n`` and ``por_n``
       8 ``clk`` cycles and at least one ``hclk`` period, ``hresetn`` 2 ``hclk``
       cycles).
     - bench run resets_min (each reset in each of 32 ``clk`` cycles of a register
       transfer, at minimum length, alone and together), bench run resets_alone (each
       reset alone in traffic), bench run ahb (a core-register access during a long
       ``rst_n``). The random start state comes only from the sign-off's bench runs.
   * - 7
     - ``rst_n`` falls 0.3 ns after an edge. ``rf_ready``, cleared synchronously, stays
       high for 0.7 ns, and a beat is taken on the edge that clears E0 and is lost.
     - serious
     - ``rf_ready`` and ``ring_req_ready`` are gated by the asynchronously asserted
       reset at the port buffer (about 30 ps), bounded with set_max_delay.
     - bench run resets_alone (reset asserted between edges with ``rf_valid`` high),
       bench run resets_min (a core reset at ten phases of a ``clk`` cycle with a beat
       offered)
   * - 8
     - The 1,908 SRAM inputs need 50 ps of hold plus 8 ps at FF, and a channel flop
       gives 42 to 47 ps, so each input needs one or more buffers: 1,900 to 9,500
       cells that the estimate did not hold.
     - serious
     - The SRAM clock pins hang a level or two above their channel registers' leaves,
       so the macros are clocked about 30 ps early. The read path keeps over 600 ps.
       Remaining hold buffers are counted in the cell budget.
     - Not yet covered. Hold at FF after the clock tree, with the hold buffers counted
       in the runs table, waits for the first clock tree.
   * - 9
     - The address and strobe FIFO must be as deep as the 64-burst store, over 6,000
       flops, so the coalescer is about 12,000 cells, not 8,000. The planned 262 x 175
       um outline then lands at 59 to 62% utilization.
     - moderate
     - The coalescer budget is 12,000 cells, the estimate is rebuilt from the flops of
       each unit (about 48,200 cells at 16 lanes) and the first outline is 275 x 183
       um. Synthesis of the frozen RTL gives 19,120 cells for the coalescer and 51,534
       in all, and the outline is set from the synthesized cell area with growth
       (281.88 x 187.92 um).
     - synthesis run S1 (cells by unit), placement run P6 (53.6% placed, 56.6% with
       15% growth), routed run R5 (55.0%)
   * - 10
     - A closed line writes both single-port burst RAMs in one cycle, and W beats 0
       and 1 read RAM 0 and RAM 1 in consecutive cycles, so one read in two collides
       and AXI moves 64 bytes every 3 cycles.
     - moderate
     - Both halves of a burst are read in one cycle into the W holding register, so
       writes and reads alternate without loss.
     - bench run workload (aligned FP32 memory exports at full AXI rate, cycles
       counted)
   * - 11
     - A counter behind a clock gate whose enable is idle during reset sees no edge,
       so a random start value survives the reset.
     - moderate
     - The ``clock_gate`` wrapper ORs the synchronized reset into its enable.
     - bench run resets_min, from the random start states of the sign-off's bench
       runs, and the four-state run of ``make four-state`` on the RTL and the final
       netlist (run R5)
   * - 12
     - A read of entries 3 and 4 needs banks 3 and 4, which sustained FP32 parameter
       writes occupy in alternate cycles, so the pair is never free together.
     - moderate
     - A read names an even entry index. Both banks of an even pair lie in one granule
       and come free together, so a read waits at most one cycle.
     - every bench run measures each ring read's wait from edge T+3, or from the
       taking of the response before it, and fails a wait above 0 with no write in
       flight on its ring or above 1 while only FP32 vec4 parameter exports are open.
       Bench run workload adds reads one at a time and back to back during full-rate
       FP32 vec4 parameter writes. Of 2,136 such reads over the 11 runs, 617 waited
       1 cycle and none waited more.
   * - 13
     - The AXI drain is exempt from ``rst_n``, so at power-up its state is random. It
       can offer a burst that was never written or wait for a B response that never
       comes, and nothing clears it.
     - serious
     - A power-on reset ``por_n``, asserted with L2's reset, clears the AXI side.
     - every bench run, which begins with ``por_n`` from its start state (random in the
       sign-off's bench runs), bench run axi_drain (``por_n`` with bursts under way and
       B responses owed), bench run resets_min (``por_n`` at minimum length), directed
       run por_ahb (power-up and ``por_n`` alone in mid-traffic)
   * - 14
     - If done were reported in a wavefront age order other than acceptance order, a
       reader would return credits for a younger export while an older one still owns
       the entries before them, and count-based freeing would free the wrong entries.
     - serious
     - Settled in *Alvine-EXP specification*, section Done order and credits: wavefront
       age is the order in which the shader sequencer issues exports, oldest first, so
       age order is acceptance order, and allocation and done follow it. The
       collision cannot arise at the ports as specified, and the design is unchanged.
     - done order checked at every done in every bench run, bench run done_order,
       bench run ring_wrap (credits across the wrap), directed run credit_hold
       (credits only after the response, last pair held back)
   * - 15
     - The slave's address capture is held by the synchronized fabric reset for 2
       edges after ``hresetn`` rises, so an AHB transfer in the first cycle after
       release is lost.
     - serious
     - The capture is qualified by the ``hresetn`` port, and ``ahb_hreadyout`` stays
       low in the transfer's data phase until the internal reset ends.
     - bench run ahb, bench run resets_alone (access in the first cycle after
       ``hresetn``), directed run por_ahb (a CTRL write in the first cycle after
       release, HREADY from a default slave, read back)
   * - 16
     - ``rst_n`` falls while a burst's AW is offered but not accepted. The drain counts
       only accepted bursts, drops ``axi_awvalid`` before ``axi_awready`` and leaves
       any W beats that L2 already took without their burst.
     - serious
     - AW stays offered through the drain until accepted, and a burst is owed once its
       AW or its first W beat has been offered.
     - bench run axi_drain (reset with AW offered and ``axi_awready`` low), directed
       run axi_reset (AW offered and not accepted while L2 holds both W beats)
   * - 17
     - The drain's state machine reads ``core_rst``, which asserts asynchronously, as
       data, so the reset can arrive inside a flop's setup window and the state can go
       metastable.
     - serious
     - The drain is controlled from ``core_rst_seen``, a copy of ``rst_n`` synchronized
       on both its assertion and its release.
     - bench run resets_min (reset asserted at every phase of a ``clk`` cycle),
       directed run w_first (``rst_n`` in the cycle after AWVALID rises), and the
       crossing check of sign-off, which finds the synchronizer's structure in the
       final netlist of both revisions. No simulation shows metastability itself.
   * - 18
     - The ``clock_gate`` wrapper opens the gate during reset, so the burst FIFO rows,
       the W holding register and the crossing data load new values while the drain
       must still send the old ones.
     - serious
     - These registers sit behind ``clock_gate_keep``, which has no reset term.
     - bench run axi_drain (drained W beats compared with the bench's expected bursts),
       bench run resets_alone, directed run axi_reset (12 drained bursts with partial
       strobes, each checked against its own data and strobes)
   * - 19
     - The plan's port budgets had two reference points. The clocking section charged
       the whole insertion delay to the budget, which leaves an ECO AXI output at a
       350 ps tree with 0 ps (-23 ps with the derate), while the ECO section counted
       from the registers' mean arrival, which leaves it about 250 ps.
     - serious
     - Every budget counts from the mean clock arrival at the port registers, as the
       constraints and the sign-off command have it, and the specification says so
       once. What a port register's clock costs is its distance from the mean, which
       sign-off holds within 50 ps.
     - sign-off slack and clocks checks (port skew) on both revisions (runs R9 and E1),
       with the ECO's constraints on the ECO revision
   * - 20
     - "Tens of microns" of new wire per AXI net rested on a south pin order that the
       plan did not give. With the pins from 139 to 277 um on the south edge, each net
       grows by 75 to 180 um on its way to the east edge.
     - moderate
     - The specification gives every pin stretch and pitch of both revisions, and the
       ECO budget is derived for 180 um with a repeater.
     - ECO run E1: the ECO's timing at SS on every AXI output, and its record of
       added buffers
   * - 21
     - No bound held a port register near the mean arrival, so at FF an AXI output
       register 50 ps early would miss hold by 8.5 ps against the zero minimum delay.
     - moderate
     - The sign-off command's port skew limit of 50 ps applies, and the FF hold of the
       ports is derived with it.
     - sign-off clocks check (port skew) and hold at FF on both revisions (runs R9 and
       E1)
   * - 22
     - 342 pins from 2 to 87 um are 0.2493 um apart, off the track grid, and the plan's
       "dictionary order" would put ``axi_wdata[1]`` and ``axi_wdata[2]`` 16 um apart.
     - minor
     - The ECO pins stand 0.24 um (five M4 tracks) apart from 2 um up, in bit order with
       the bit index as a number, from south to north.
     - layout checks of the ECO revision (AXI pin order) and the pin order check of
       ``make handoff``, on run E1
   * - 23
     - A port register that moves keeps its leaf, so its clock wire grows by what its
       data wire saves and the leaf's other registers clock later.
     - minor
     - The ECO moves no sequential cell. It repairs by sizing and buffering only.
     - the ECO's own count check (moved sequential cells must be 0) on run E1
   * - 24
     - The clock-tree identity (cell, place, leaf) does not cover clock wires. A clock
       net rerouted around the new AXI wires could make a burst RAM's clock late and
       eat its write hold.
     - minor
     - Clock nets keep their routes. The ECO's record compares the clock insertion,
       spread and SRAM lead of both revisions.
     - layout checks of both revisions (clock insertion, spread, SRAM clocks ahead of
       their writers at every corner) and hold at FF in sign-off, runs R9 and E1
   * - 25
     - The 3% rule did not say whether resized cells count or what the base's count
       includes.
     - minor
     - Added and moved instances count against 3% of the base's instances as the
       sign-off command's frozen check counts them; resized cells are reported apart.
     - sign-off frozen check and the goal on added and moved cells in the ECO
       configuration, and the ECO's own count check, on run E1
   * - 26
     - The floorplan's figures did not agree: a 275 um wide core of 51,961 um2 would be
       189 um tall, taller than the die, and the bank row with its gaps is 261.2 um,
       not 259.
     - minor
     - The floorplan section gives the figures of the built outline.
     - layout checks (outline, utilization, pin sides) on run R9
   * - 27
     - Release 1.1 brings the valids' fall up to the assertion of ``por_n``, which is not
       timed. If L2's reset reaches L2 after ``por_n`` falls (``por_n`` 0.3 ns before an
       edge, L2's reset 0.1 ns after it), L2 sees AWVALID fall while AWREADY is low.
     - moderate
     - *Alvine-EXP interface* asks that L2's reset is asserted no later than ``por_n``
       and released no earlier, and the integration notes repeat it for the top.
     - no test at the block: a rule for the top, stated in the interface and the
       integration notes
   * - 28
     - The drain reset synchronizer's output flop becomes a port register under a frozen
       tree. If its leaf were over 50 ps from the port registers' mean, the port skew
       check would fail with no legal repair.
     - moderate
     - Measured before the layout was kept: the flop keeps its 1.0 leaf and lies within
       the 23 ps that the worst port register shows at SS.
     - sign-off clocks check (port skew, 2,161 port registers with the flop) on both 1.1
       layouts (runs V1 and V2)
   * - 29
     - Scan shift leaves the AXI write side's state random, and only ``por_n`` clears
       it. A reset by ``rst_n`` alone after shift would drain a random burst into L2.
     - moderate
     - *Alvine-EXP interface* asks for ``por_n`` at its minimum length after scan shift
       and before functional traffic.
     - four-state run, phase ``por_n`` alone (the AXI side comes out known from any
       state); the rule itself is for the top's test sequence
   * - 30
     - ``por_n`` alone was allowed, but ignoring credits in reset is safe only if the
       readers are reset too; with ``por_n`` alone primitive setup could return 24
       credits late and free entries of a new export.
     - moderate
     - *Alvine-EXP interface* states that primitive setup and the color-link receiver
       are reset with ``por_n``, the chip's power-on reset.
     - bench run resets_alone (``por_n`` alone in mid-traffic with the readers reset
       with it)
   * - 31
     - A bench that holds ``por_n`` low from time zero gives the simulator no falling
       edge, so the synchronizer's clear never acts and the clock-stopped case shows
       nothing (or X).
     - minor
     - The four-state run asserts every reset after time zero. The main bench's cycle-1
       failure in four states was traced to this (see the release 1.1 record).
     - four-state run with ``+por_valids`` (fails on the frozen RTL, passes on 1.1)
   * - 32
     - The reset table of the specification and the ``por_n`` rule of the interface still
       gave the 1.0 behaviour ("from the first edge").
     - minor
     - Both give the 1.1 behaviour, with 1.0's beside it.
     - documents
   * - 33
     - Scan cannot see the gates' ``drain_rst_n`` inputs stuck at 1: shift and capture
       hold ``por_n`` inactive and the synchronizer is off the chains.
     - minor
     - Listed as untestable by scan in the specification.
     - the main bench's release 1.1 checks in simulation (valids low from the assertion
       of ``por_n``, clock stopped and running)
   * - 34
     - The plan named no sign-off configuration, ``[frozen]`` table or equivalence
       reference for the 1.1 layouts; checked against the frozen RTL each fails
       equivalence by design.
     - minor
     - signoff/alvine_exp_v11.toml and alvine_exp_eco_v11.toml, each with the patched
       RTL, its resynthesized netlist as the equivalence reference and a ``[frozen]``
       table from its 1.0 layout.
     - sign-off equiv, rtl and frozen checks on both 1.1 layouts (runs V1 and V2)
   * - 35
     - The 8-cycle rule from an accepted beat to its committed ring write was checked only
       at the read port, where a probe still passes a write up to about three edges late.
     - moderate
     - The bench's ring bank model reports every write with its edge, the same in RTL and
       netlist runs, and each beat's last entry is held to 8 edges after acceptance when it
       met free space, or to 7 after a later issue when it waited. In the design every
       one-pass beat's last entry is written at edge 7 and every two-pass beat's at edge 8.
     - bench runs latency and latency_full (3,616 beats judged at the banks); a copy of the
       RTL with one more register stage on every bank write port fails 9 of the 12 runs
   * - 36
     - Two mutants survived on reasoning only: the compaction's select of threads 2 and 3
       for 12 bytes a thread at start offset 8, and the packer's ``e2_valid`` stuck at 1.
     - moderate
     - A formal check of each under legal inputs: the select mutant gives the same pass bus
       as the RTL under the pass rules, and the packer mutant the same compaction outputs
       for every input (its lanes differ, but the compaction reads them only under its own
       valid). Each has a cover and a bad input that must fail.
     - ``make formal-wide`` and ``make formal-packer`` (proofs and covers pass),
       ``make formal-wide-bad`` and ``make formal-packer-bad`` (fail as required)
   * - 37
     - The keep-old mutant was proved for bytes 62, 16 and 40 only.
     - minor
     - One proof with the byte a free constant from 16 to 63 (slots 1 to 3), and each of
       the 48 bytes on its own as a cross-check.
     - ``make formal-all`` (pass, 643 s) and ``make formal-each-byte`` (48 passes);
       ``make formal-all-bad`` fails as required
   * - 38
     - The four-state run asserted the three resets together only.
     - minor
     - After the power-up it asserts ``por_n``, ``hresetn`` and ``rst_n`` each alone at its
       minimum length in mid-traffic, and judges every control output after each. The
       specification's Resets section says what ``rst_n`` alone leaves unknown when it is
       the first reset after power-up.
     - ``make four-state`` on the RTL and on each revision's netlist; a copy of the RTL
       whose ``load_ptr`` clears only on ``rst_n`` passes the power-up phase and fails the
       ``por_n`` phase
   * - 39
     - Scripts repeated themselves: the hand-off replaced ``set_driving_cell`` with an empty
       proc; ECO routing repeated the flow's violation count and checks; the ECO stage built
       the merged parasitics twice; the ECO's make include repeated the flow's stamp and
       report rules; the ECO configuration repeated the base's macros, benches, allowances
       and crossings, which the 1.1 configurations would have copied twice more.
     - minor
     - An ``input_driver`` variable in the environment constraints, one proc each for the
       routed checks and the merged parasitics, a ``layout_folder`` make template for every
       layout folder, and ``signoff/alvine_exp.common.toml`` included by all four
       configurations.
     - the 1.0 layouts rebuilt after the change are bit-identical to the release's (DEF,
       netlists, SPEF, timing reports, hand-off views; the GDS apart from its dates)
   * - 40
     - The ring channels hold no spare group, so a site at a channel's mid-height is up to
       54 um from the nearest spare of each kind, and a one-gate fix there needs about
       100 um of wire and costs 115 to 150 ps at SS, against about 100 ps on the worst path.
     - moderate
     - The channels stay clear of spares, as the floorplan keeps them for the channel
       registers and hold buffers. The layout checks hold channel sites to 55 um and the
       rest to 30 um, and the specification gives the channel registers' own slack: on the
       2.0 base their worst setup slack is 237 ps at SS, so a fix reached from a channel's
       end fits.
     - ``make layout-checks`` on W1 and W2 (spare spread, both figures); bad case
       ``spare_channel`` of ``make layout-checks-cases``
   * - 41
     - The pitch was derived for 40 um of fix wire, while the spread check allows 30 um a
       leg, 60 um in all, which costs 82 to 92 ps at SS.
     - minor
     - The specification gives both: about 60 to 70 ps for a fix within one pitch, which is
       every site away from the core's edges, and about 90 ps at the checks' bound.
     - ``make layout-checks`` on W1 and W2 (spare spread, farthest site per kind)
   * - 42
     - The decap target was missed (184.0 pF placed for 185.5 pF needed), and the amount
       leans on the 150 ps window: 110 ps would ask for 202 pF.
     - moderate
     - The target is 186 pF, and the fill finds the least even share that reaches it. The
       specification states the window's range and that the idle cells' own capacitance,
       not counted, covers it.
     - ``make layout-checks`` on W1 and W2 (decap amount); bad case ``decap_amount``
   * - 43
     - Decap goes in after global routing and takes room in the two places kept for
       routing, the compaction region and the ring channels, whose overflow was judged
       without it.
     - moderate
     - Decap goes in before detailed routing, which routes around it, and the router's
       result on the layout with decap is the judge. The decap takes M1 only.
     - W1 and W2: detailed routing with 0 violations and sign-off's routing and DRC checks
       on the layouts with decap
   * - 44
     - Decap filled each stretch from its west end, so the free quarter lay away from the
       cell at that end, and sizing that cell up in place would take decap out.
     - moderate
     - The decap stands in the middle of each stretch, with the free sites split between
       its two ends.
     - W1 and W2: the I/O ECO resized cells in place and displaced no decap (``make
       eco-check``: displaced 0)
   * - 45
     - The count rule read as if the ECO moved decap and port registers, and named the
       sign-off command's count while our own leaves taps and decap out.
     - minor
     - The specification says that decap is fixed and the ECO's cells go to free sites,
       that our count would charge displaced decap, and that both counts are reported.
     - ``make eco-check`` on W2 (both counts in the run record); bad case
       ``displaced_decap`` of ``make eco-check-cases``
   * - 46
     - A later metal-only fix that rewires spares adds, moves and removes nothing, so every
       count reads 0 changed instances.
     - minor
     - Not mended in 2.0: a rewired spare keeps its place, master and clock pin, so the
       frozen placement and clock tree stay whole, and the count of rewired spares is left
       to the fix's own stage, which will report it beside the other counts. Closed in
       2.1: the fix's stage lists the 23 spares it uses (``spares_used.txt``) beside its
       counts, and the layout checks hold that list to the layout.
     - X1 and X2: ``make layout-checks`` (spare list, used spares, free spares, tie
       fanout) and ``make v21-check``; bad cases ``used_unlisted``, ``used_tied``,
       ``used_kind`` of ``make layout-checks-cases``
   * - 47
     - Each tie cell drives 18 pins, not 17 as written.
     - minor
     - Corrected; the layout checks bound the fanout at 20 and the distance at 10 um.
     - ``make layout-checks`` on W1 and W2 (spare ties: 18 pins, 3.7 um); bad case
       ``spare_ties``
   * - 48
     - The specification said decap was out of the utilization "like the taps", while the
       taps count.
     - minor
     - Corrected: the utilization counts cells, taps and macros; decap and fill stay out.
     - ``make layout-checks`` (utilization) and the floorplan check of CI
   * - 49
     - The spare gates' faults cannot be seen by scan, and the chain length in the
       specification was stale.
     - minor
     - Listed in the specification (800 gates with tied inputs and open outputs); chains
       hold 1,184 or 1,185 flops.
     - ``make scan-shift`` on W1 and W2 (every chain shifts, spare flops included)
   * - 50
     - The fix's gates read ``hold_data``, ``hold_index`` and ``hold_write`` (``hclk``)
       without ``err_write`` in front, so the ``err_wave`` and KIND flops are new ends of
       the holding register's crossing.
     - moderate
     - The function cannot change: with ``err_write`` low ``stay2`` holds ``stays`` high
       whenever a bit is set, and with no bit set the ``hold_data`` terms are 0. The
       specification says so, and the 2.1 configurations list the new ends as a qualified
       crossing with that reason.
     - X1 and X2: sign-off ``crossings`` (11 of 11); bench run err_first (clears swept
       over the error's cycle)
   * - 51
     - The fix takes every AO22 and NOR2 of the four groups at the register slave, so a
       later fix there finds none within about 50 um, which the 2.0 spread rule would
       fail.
     - moderate
     - Recorded in the specification and the integration notes. The layout checks judge
       the placement of all spares as in 2.0 (cells do not move) and report the free
       spares' spread without judging it.
     - X1 and X2: ``make layout-checks`` (spare spread judged, free spare spread
       reported)
   * - 52
     - The slowest new path was named as six spare gates into the ``err_wave`` cells; it
       runs through up to seven spare gates and the AXI select's AND3 into a KIND flop.
     - minor
     - The specification names the path and gives its measured slack (197 ps at SS on the
       2.1 base).
     - X1 and X2: sign-off ``slack``; the run record's path
   * - 53
     - Hold at FF on the new paths was asserted, not shown; the read path into
       ``rsp_data`` is captured by the gated ``rsp_clk``.
     - minor
     - The specification gives the measured FF hold slack of the KIND flops' loops (40.9
       ps) and of the read path (38.1 ps).
     - X1 and X2: sign-off ``slack`` at FF
   * - 54
     - The count of 46 nets did not add up from the parts given (17 tapped nets).
     - minor
     - The stage writes the changed nets (``fix_nets.txt``): 21 new, 19 tapped or with
       moved pins, four tie nets and two scan nets; the specification says 19.
     - X1 and X2: sign-off goal ``nets_rerouted`` at most 46 (46); ``make v21-check``
       (changed nets)
   * - 55
     - The specification said seven existing pins move; the list moves ten.
     - minor
     - Corrected: ``load`` takes seven reset pins, the hold term's AND3 output moves to
       the new OR, and two ``rsp_data`` D pins move to the XORs.
     - X1 and X2: sign-off ``frozen`` and ``equiv``; ``make v21-check``
   * - 56
     - The four groups hold 44 cells, not 44 gates and 4 flops.
     - minor
     - Corrected: 32 logic gates, four buffers, four flops and four ties, of which the
       fix takes 21 gates and 2 flops.
     - X1 and X2: ``make layout-checks`` (spare list)
   * - 57
     - The ECO revision was said to be the same at the fix because the register slave is,
       but two tapped nets come from the input stage.
     - minor
     - The stage resolves every named pin on each revision's own netlist and stops if one
       is missing; both revisions resolve to the same nets, take the same spares and
       change the same 46 nets.
     - X2: the fix stage's report and ``fix_nets.txt``; sign-off ``equiv`` on X2
   * - 58
     - The section on spares still said every spare input is tied and every spare fault
       untestable.
     - minor
     - The specification says that from 2.1, 21 gates and 2 flops of groups 66 to 69 are
       in use and the rest stay as before.
     - X1 and X2: ``make layout-checks`` (free spares)
   * - 59
     - The ECO's register-file inputs at 379 ps: on release 2.1's layouts at 909 ps the two
       hold cells sit on the port net and the shared ``D`` pin of the long decode path, which
       then misses by 46.5 ps, and the base was already laid out at the ECO's 500 ps then.
     - major
     - The specification counts the path (six gates, about 233 ps, and 80 ps of setup and
       clock split) and says the hold cells must sit on the short branches; the grade
       repairs hold before setup on the routes so that setup repair sees them.
     - Y1 and Y2: sign-off ``slack`` (the ``rf_`` inputs' worst setup, +128.8 ps on Y1 at 400 ps and +27.7 ps on Y2 at 500 ps)
   * - 60
     - The ECO's longest ``axi_`` output is the release 1.1 reset gate of ``axi_awvalid`` and
       ``axi_wvalid`` from the drain synchronizer, 170 to 190 um from the east pins, not a
       flop and buffer; in a trial it used 378 of its 379 ps.
     - major
     - The specification names the path in the ECO budget text. Sign-off times it.
     - Y2: sign-off ``slack`` (``axi_awvalid`` and ``axi_wvalid``, +100.6 and +115.3 ps on Y2)
   * - 61
     - The ``axi_`` inputs move to the east edge with the ECO and are not prepared in the
       base, and ready inputs that reach a clock gate's enable lose the gate's early clock,
       about 110 ps.
     - moderate
     - Recorded in the specification's budget text; the ECO's repair covers the east-edge
       inputs and sign-off times the gating checks.
     - Y2: sign-off ``slack`` (input setup and clock gating checks)
   * - 62
     - The reset gate of ``ring_req_ready`` is 139 um from its pin, about 84 um of it over the
       bank row where no buffer can stand.
     - moderate
     - The specification says its repeaters sit in the channels at either end, and the
       Resets section now says the gate stands ahead of the port buffer, not at it.
     - Y1 and Y2: sign-off ``slack`` (``ring_req_ready`` output setup, +138.7 ps on Y1)
   * - 63
     - The class table of release 2.1 at 909 ps is the flow's timing, which reads 8 to 30 ps
       worse than sign-off's on the same layout.
     - minor
     - The specification says which timing the table uses and gives the offset at 1.0 GHz
       (30.3 ps against 38.9 ps on X1); the grade's own figures are sign-off's.
     - Y1 and Y2: sign-off ``slack``
   * - 64
     - The plan said nothing on ring allocation was under 16 ps while its table held a row at
       +1.2 ps, and the testbench's cycle counts cannot show that allocation still fits a
       cycle at 909 ps.
     - moderate
     - The table splits the ring request inputs (+1.2 ps) from ring allocation (+16.1 ps) and
       the specification says the layouts' timing is what shows the allocation fits.
     - Y1: sign-off ``slack`` on the sequencer's room counts (+64.9 ps); Y2: +64.9 ps
   * - 65
     - Signing the grade off with ``hclk`` at 2.27 ns is sound for timing, but no simulation
       runs the top's ratio of 2.75, and the interface and integration notes stated only
       1.0 GHz and 400 MHz.
     - moderate
     - ``make v30-clock-ratio`` runs the register and reset runs with ``hclk`` at 2.5 ns
       against ``clk`` at 0.909 ns over 29 start phases on a bench copy that changes only the
       ratio line; the interface and integration notes give the grade's clocks.
     - ``make v30-clock-ratio``: ahb, resets_alone and resets_min pass at every seed; two
       err_first misses of the bench stay listed; a broken holding-register load or
       synchronizer fails every run
   * - 66
     - The decap amount of 189 pF barely fits the 75% cap per stretch, and the plan did not
       say which gives way.
     - moderate
     - The specification says the cap holds (the free quarter serves the ECO's buffers) and
       the layout check fails an amount under 189 pF.
     - Y1: ``make layout-checks`` (189.11 pF, 0.72 of the stretches elsewhere, at most
       0.75); Y2: no decap displaced (``make eco-check``)
   * - 67
     - At 909 ps the port register's clock may lie 45 ps from the mean, not 50, and the
       insertion delay had about 10 ps of room under 350 ps in a trial.
     - minor
     - The specification gives 45 ps; the layout checks print the late-derated maximum
       beside the midpoint that they judge.
     - Y1: sign-off ``clocks`` (port skew 20.0 ps); ``make layout-checks`` (insertion max
       326.0 ps, 351.5 ps late-derated)
   * - 68
     - The plan gave no SLVT share or leakage figure for the grade, and the SLVT limit allows
       about five times 2.1's standard-cell leakage.
     - moderate
     - ``make leakage-report`` sums the Liberty leakage by flavour at TT and SS; the
       specification's figures table gives both revisions against 2.1.
     - Y1: 2.1% SLVT, 72.1 uW at TT and 644.1 uW at SS against X1's 85.6 and 720.2 uW;
       Y2: 2.3%, 72.8 and 648.4 uW
   * - 69
     - No estimate of the hold cells against 5,500, while more SLVT and hold-first repair both
       push the count up.
     - moderate
     - The layout checks trace and count them on both revisions.
     - Y1: ``make layout-checks`` (3,865 of 5,500); Y2: 3,865 of 5,500
   * - 70
     - The explanation of the spread rested on one rebuild timed by the flow, and other
       causes can still move a run.
     - moderate
     - The specification lists what hold-first does not remove (where the tree's repair
       stops, the tree's skew, the estimate against extraction) and the runs record gives
       the grade's four runs.
     - Y0, Y0H, Y0C and Y1: flow timing +21.0 to +44.1 ps, no repair taken back; Y1 sign-off
       +53.5 ps
   * - 71
     - Nothing held the grade's ECO pins to release 2.1's ECO revision.
     - moderate
     - The hand-off compares each grade revision's pin order file byte for byte with 2.1's of
       the same kind and its DEF pins, shapes and layers with 2.1's final DEF; bad cases show
       a reordered pin and a wider shape fail.
     - ``make handoff`` on Y1 and Y2; ``make handoff-check-cases``
   * - 72
     - The ECO stage's own estimate after repair was worse than before it (-0.5 to -5.9 ps) in
       a trial, and the stage does not judge its result.
     - minor
     - Recorded in the runs record: the stage's figure is on global routes, and the
       extracted final and sign-off judge the ECO.
     - Y2: the stage's report against sign-off ``slack``
   * - 73
     - The power text mixed the SRAMs' Liberty power with the 3.3 mW each for the IR drop,
       and no IR figure was given for the grade.
     - minor
     - The specification separates the two and gives the drop.
     - Y1 and Y2: sign-off ``power`` and ``ir`` (Y1: 100.2 mW, 0.81%)
