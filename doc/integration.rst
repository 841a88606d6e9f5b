Alvine-EXP integration notes
============================

Alvine-EXP is the export unit of one shader engine, and the GPU carries eight copies,
one an engine. Each copy is a hard block ``alvine_exp`` of 277.83 x 185.22 um in ASAP7,
with its signals on M1 to M7 and the top's power on M8 and M9. It takes exports from
the engine's register file, writes the parameter and position rings that primitive
setup reads, sends colors to the render backend and writes memory exports to L2 over
AXI4. Its ports, registers and rules are given in *Alvine-EXP interface*, and its
design in *Alvine-EXP specification*. These notes cover what the chip has to connect
and keep in mind.

Clocks and resets
-----------------

=========== =============================== ================================================
port        connect to                      notes
=========== =============================== ================================================
``clk``     the shader core clock, 1.0 GHz  must run while any reset is held
``hclk``    the fabric clock, 400 MHz       asynchronous to ``clk``; may stop only while
                                            no AHB transfer is under way and no reset is
                                            held
``rst_n``   the engine's core reset         also resets primitive setup and the color-link
                                            receiver, never L2; at least 8 ``clk`` cycles
                                            and at least one ``hclk`` period
``por_n``   the power-on reset              asserted with L2's reset; at least 8 ``clk``
                                            cycles and at least one ``hclk`` period
``hresetn`` the fabric reset                released synchronously to ``hclk``, as AHB
                                            requires; at least 2 ``hclk`` cycles
=========== =============================== ================================================

``rst_n`` must reach primitive setup and the color-link receiver together with the
block. After a core reset the block counts every ring entry as free and holds 8
color-link credits, so the partners must restart empty as well: primitive setup with
no export to read and no credit to return, and the color-link receiver with its
8-word buffer empty. A credit that arrives while the block is in reset, the AXI drain
included, is dropped.

Primitive setup may return a credit for a ring entry only after it has taken every
read response that carries that entry, because the block may reuse a credited entry
at once. The shader sequencer must keep a beat on the port, with ``rf_valid`` high,
until the block takes it.

L2 must not be reset by ``rst_n``. On a core reset the block finishes every AXI burst
that it owes (those whose AW or first W beat it has offered) and takes their B
responses before it leaves reset, so L2 has to keep its clock and keep answering. The
core domain stays in reset until then, which can take as long as L2 takes to answer.
Bursts that were still waiting in the block's burst store are dropped, and no export
that was open at the reset is reported as done. The block never holds W data back
until AW is accepted, so L2 may take the two channels in either order.

``por_n`` must be asserted whenever L2 is reset, and at power-up. It clears the AXI
side at once, so nothing is drained and no B response is awaited. From release 1.1
``axi_awvalid`` and ``axi_wvalid`` are low from the assertion of ``por_n``, whether
``clk`` runs or not, as the AXI protocol asks of a master in reset. L2's reset must
therefore be asserted no later than ``por_n`` and released no earlier, so that L2
never sees a valid fall outside reset.

``hresetn`` can be asserted alone. The core domain keeps working, and only the
register slave restarts. A transfer may be started in the first ``hclk`` cycle after
``hresetn`` rises, because the slave samples the port itself for it.

An access to a core-domain register (0x04 to 0x1C, reads and writes alike) while the
core domain is in reset gets an ERROR response, and so may one within 4 ``hclk``
cycles after it leaves reset. ``ID`` answers at all times. Software that has to wait
for the end of a core reset can read ``STATUS`` until it gets OKAY.

Pins and budgets
----------------

Two revisions of the block ship, and they differ only at the AXI4 port and in two
budgets. The base revision has AXI4 on the south edge. The I/O ECO revision, made for
the top's revised floorplan, moves the 342 AXI4 pins to the east edge below the color
link and was built from the base's routed layout, so its clock tree, cells and every
other pin are the base's. The pins' order along each edge is handed over with each
revision.

===================================================== ======= ==================== ======================
group                                                 edge    budget each way,     ECO revision
                                                              base revision
===================================================== ======= ==================== ======================
register-file input ``rf_``, ``clk``, ``rst_n``,      west    400 ps               inputs 500 ps,
``por_n``                                                                          ``rf_ready`` 400 ps
ring read port ``ring_``                              north   450 ps               as base
export done ``done_``, reader credits ``cred_``       north   450 ps               as base
AHB-Lite ``ahb_``, ``hclk``, ``hresetn``              north   1 ns                 as base
color link ``col_``                                   east    450 ps               as base
AXI4 write master ``axi_``                            south   400 ps               east edge below the
                                                                                   color link; outputs
                                                                                   500 ps, inputs 400 ps
scan ``scan_en``, ``scan_in``, ``scan_out``           south   20% of the 5 ns      as base
                                                              shift period
===================================================== ======= ==================== ======================

Every input is taken into a flop through a few gates, and every output leaves a flop
through one buffer, so the budgets above can be given to the top's logic and wires.
The only paths from an input to an output are the reset gates of ``rf_ready`` and
``ring_req_ready``, which follow ``rst_n`` and ``por_n`` combinationally, and from
release 1.1 those of ``axi_awvalid`` and ``axi_wvalid``, which follow ``por_n``. All four
run through a reset synchronizer's asynchronous clear, which the timing views do not
model, so the views give these ports only their clock-to-output arcs. Ports are
characterized for a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load.

The budgets count from the block's mean clock arrival at its port registers, not from
its clock pin. The top has to balance its own registers at these ports to that
arrival, which is the block's insertion delay below. Both revisions have the same
tree, so the same figures serve both.

The figures are the mean clock arrival over the block's registers in the signed-off
layout of run R9, from the project's layout checks; the ECO revision (run E1) differs
by under 1 ps.

====== ================ ================ ==============================================
clock  insertion at SS  insertion at FF  spread over the block's registers (SS / FF)
====== ================ ================ ==============================================
clk    304.9 ps         187.5 ps         54.0 ps / 50.0 ps
hclk   110.9 ps         62.5 ps          1.6 ps / 1.4 ps
====== ================ ================ ==============================================

Power and IR drop
-----------------

The block takes its supply from the top's straps on M8 and M9, which cross it at the
top's pitch and carry no signal. Inside the block the rails are on M1 and M2 and the
straps on M5 to M7. The block has eleven VDD and eleven VSS pin shapes on M9, where
the top's straps cross it.

On the sign-off workload (full-rate exports at 1 GHz, typical corner) the block takes
90.8 mW, of which the twelve SRAMs are counted at 3 mW each, as the specification's
analysis rule gives, because their views carry no power (estimate). Fed ideally at
its M9 pins, the block's own static drop is 0.74% on VDD and 0.73% on VSS, so it
spends about 37% of the 2% limit per rail. The top's grid and bumps have to stay
within the other 1.26%, since the drops add. The figures are those of run R9. The
ECO revision (run E1) gives the same power and drop to within 0.1%.

Scan
----

Scan uses 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]`` with ``scan_en``, and
shifts at 200 MHz on both clocks. Chain 15 holds the ``hclk`` flops and chains 0 to 14
the ``clk`` flops. During shift every reset must be held inactive. ``por_n`` and
``hresetn`` must both be asserted, for their minimum lengths, after scan shift and
before functional traffic, since the ``hclk`` chain leaves the register slave's state
as random as at power-up, and only ``por_n`` clears the AXI side's state that the
``clk`` chains leave behind.

Release 1.1 at the boundary
---------------------------

Release 1.1 changes one behaviour at the ports, the valids in power-on reset above.
Each 1.1 revision is its 1.0 layout with four cells added in free sites (two gates in
front of the valid port buffers, a buffer and a repeater on a branch of the drain
reset), so everything else that the top sees stays as in 1.0:

=============================== ==============================================================
item                            release 1.1 against 1.0
=============================== ==============================================================
outline, pins, pin order, LEF   unchanged in both revisions (the LEF and pin file are
                                byte-identical)
budgets                         unchanged
clock tree, insertion delays    unchanged: no clock cell was added, moved or resized, and the
                                drain synchronizer keeps its leaf
timing views                    the same arcs; the clock-to-output arcs of ``axi_awvalid``
                                and ``axi_wvalid`` now include the gate, and their worst
                                setup slack at SS falls to the new path from the drain
                                synchronizer (see runs V1 and V2)
power, IR drop                  within the figures of 1.0 (four small cells)
=============================== ==============================================================

Release 2.0 at the boundary
---------------------------

Release 2.0 lays both revisions out again from release 1.1's logic, with spare cell
groups and decap (see the specification, section Spare cells and decoupling). Nothing
at the pins changes, and the logic and its timing at the ports are release 1.1's; the
layout inside is new:

=============================== ==============================================================
item                            release 2.0 against 1.1
=============================== ==============================================================
outline, pins, pin order, LEF   the same outline, pin places, layers and order in both
                                revisions (the pin order files are byte-identical to
                                1.1's); the LEF's obstructions are the new layout's
budgets                         unchanged
function at the ports           release 1.1's, from the same patched RTL
clock tree, insertion delays    a new tree, built with the spare flops as leaves; its
                                insertion and spread are held to the same limits (see the
                                runs W1 and W2)
timing views                    the same arcs, with the new layout's delays
power, IR drop                  the spares add their leakage and the spare flops' clock pins;
                                the decap is in the GDS and the power netlist, not in the
                                netlist or the timing views, and the kit's Liberty has no
                                decap cell, so power figures leave it out
=============================== ==============================================================

A later fix of this block will use the spares, in the metal layers only, so that the
top's base layers stay as they are. The list of spare cells below names each one.

Release 2.1 at the boundary
---------------------------

Release 2.1 changes one register for software and nothing at the pins. ``ERR_WAVE``
(offset 0x10) now holds the wave of the first DESC, LAST or AXI error since those
``ERR`` bits were all clear, and that error's kind in bits [15:14] (1 DESC, 2 LAST,
3 AXI), until software clears the three bits. A driver that reads ``ERR`` and then
``ERR_WAVE`` finds the error that started a run, and writing back the ``ERR`` value it
read, as before, clears the bits and lets the next error load ``ERR_WAVE``. The rules
where errors and clears meet are in *Alvine-EXP interface*, section Registers. Software
written for 2.0 that masks ``ERR_WAVE`` to [5:0] reads the first error's wave instead of
the latest one.

The change was made in the metal layers of both 2.0 layouts, on spare cells:

=============================== ==============================================================
item                            release 2.1 against 2.0
=============================== ==============================================================
outline, pins, pin order, LEF   the same; the pin order files are byte-identical to 2.0's
base layers, cells, fill, decap the same cells in the same places; 23 spare cells are now
                                wired into the logic
masks                           M2, M3, M4 and the vias from M1 to M4 change on 46 nets;
                                M1, the vias from M4 up and M5 to M9 are the same
budgets, clock tree             unchanged
timing views                    the same arcs; the register slave's paths have the fix's
                                delays, and no port path changes
power, IR drop                  within the figures of 2.0 (23 spare cells now switch)
=============================== ==============================================================

The spare list of the 2.1 views names only the 857 spares that are still free. The
register slave's corner has no free AO22 or NOR2 left within about 50 um.

Release 3.0, the 1.1 GHz grade, at the boundary
-----------------------------------------------

Release 3.0 is the same block for the shader core's faster bin: release 2.1's function,
laid out again for a 909 ps ``clk``, in the same outline and with the same pins (see the
specification, section Release 3.0: the 1.1 GHz grade). It drops into the place of the
1.0 GHz part, and the top chooses one grade or the other. Release 2.1 stays the 1.0 GHz part.

=============================== ==============================================================
item                            release 3.0 against 2.1
=============================== ==============================================================
outline, pins, pin order        the same in both revisions; the pin order files are
                                byte-identical to 2.1's of the same revision, and the hand-off
                                checks each pin's shape and layer against 2.1's final layout
``clk``                         909 ps (1.1 GHz); the budgets at the pins are the 1.0 GHz
                                part's external delays, so the top's paths to and from the
                                block keep their length
``hclk``                        signed off at 2.27 ns (440 MHz), tighter than the fabric's
                                2.5 ns, because the testbench runs it at 2.5 core periods; the
                                hand-off SDC names that period, and the block works with any
                                ``hclk`` of 2.27 ns or slower, with ``rst_n`` and ``por_n``
                                at least one ``hclk`` period long
insertion delay, ``clk``        a new tree: mean 295.3 ps at SS and 180.1 ps at FF, 115.2 ps
                                apart (2.1: 306.6 and 186.3 ps, 120.3 apart), spread 54.6 and
                                50.5 ps over the registers (run Y1; the ECO revision keeps the
                                base's tree)
timing views                    the same arcs, characterized at the grade's period from the
                                new layout; each corner's view is written in a session of its
                                own
function, registers             release 2.1's, from the same RTL
spare cells                     80 groups laid out afresh, all 880 spares free again; the
                                spare list names every one
power, leakage                  100.2 mW at the workload (TT) against 91.6 mW, the SRAMs
                                counted at 3.3 mW each for the IR drop analysis; static drop
                                0.81% on the worst rail; standard-cell leakage 72 uW at TT and
                                644 uW at SS, below 2.1's 86 and 720 uW (2.1% SLVT against
                                3.3%)
=============================== ==============================================================

Views
-----

``make handoff`` writes the views of each routed revision of release 3.0, the 1.1 GHz grade,
into ``build/handoff/base_v30`` and ``build/handoff/eco_v30``, after those of release 2.1,
whose pin order files they are held to. ``make handoff RELEASE=2.1`` writes the views of
release 2.1 into ``build/handoff/base_v21`` and ``build/handoff/eco_v21``. ``make handoff RELEASE=2.0``
writes those of release 2.0 into ``build/handoff/base_v20`` and ``build/handoff/eco_v20``,
``make handoff RELEASE=1.1``
writes those of release 1.1 into ``build/handoff/base_v11`` and ``build/handoff/eco_v11``,
and ``make handoff RELEASE=1.0`` those of release 1.0 into ``build/handoff/base`` and
``build/handoff/eco``:

=========================== ==========================================================
file                        content
=========================== ==========================================================
``alvine_exp.gds``          the layout, with the kit's cell layouts merged
``alvine_exp.lef``          abstract: outline, pins and obstructions on M1 to M7
``alvine_exp_slow.lib``     timing view at SS, from the extracted parasitics
``alvine_exp_fast.lib``     timing view at FF
``alvine_exp.v``            the final netlist, with the scan chains
``alvine_exp.pg.v``         the same with supply connections
``alvine_exp.spef``         extracted parasitics; the kit's extraction rules have one
                            model, so this file serves the slow and the fast corner
``alvine_exp_func.sdc``     the functional constraints of the revision, as signed off
``alvine_exp_shift.sdc``    the scan shift constraints
``alvine_exp_pins.txt``     pin order by edge: order along the edge, pin, direction,
                            layer and position
``alvine_exp_spares.txt``   from release 2.0: each free spare cell's instance, master,
                            group, kind and the place of its lower left corner with its
                            orientation, for a metal-only fix's script (release 2.1
                            leaves out the spares that its fix uses)
=========================== ==========================================================

The pin order file is written from the final database and compared by a check with
the pins of the final DEF before the views are kept.

Each timing view is written in a session of its own with one corner loaded, so that
the fast view does not take the slow corner's delays. The views are written without
the driving cell that the block's own constraints put on its inputs, because the
view would count that cell into every arc while the top drives the pins with its own
cells. The timing views leave out the path exceptions that the constraints give with
``-through`` or ``-to`` (the reset and crossing bounds), so they may be tighter than the
block. The SRAM macros have typical timing only, so paths through them are estimates
at both corners. The written SDC names the slow corner's library in its driving cell
lines, so a tool that loads only the fast libraries has to map that cell itself.
