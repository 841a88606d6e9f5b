R1: first full pass to GDS
==========================

The first pass took a placed design through the clock trees, timing repair at the
slow and fast corners, global and detailed routing, fillers, the final views and the
GDS merge. It ran on the netlist synthesized at 15:20 of that day, from RTL whose
coalescer was not yet committed and before the ring's channel read registers (run P2),
so it shows what the flow does, not the committed design. A pass on the committed
netlist is the next run.

What the pass changed in the flow
---------------------------------

* Global routing first overflowed at the foot of the bank row, where the read and
  write buses of every bank crossed in the lower part of the channel. The banks are now
  turned (orientations S and FS), so that their read pins face the read-port strip and
  their write pins the channel mouth, which also cut about 6% of the wire length.
* Bank pairs abutting gave 4 spacing violations between their M4 obstructions at
  detailed routing; the pairs now stand 0.54 um apart.
* Placement density went from 0.60 to 0.65, and the global-route reserve from the
  platform's 25% to 15%: on the tree's database the first route overflowed 187
  tracks at 25%, 26 at 20% and 2 at 15%.
* Sign-off's electrical check failed on 63 ports that met logic with no buffer. The
  flow now buffers those ports and holds the buffers through repair.
* Each SRAM clock pin is taken off the tree before it is built and hung afterwards,
  through its own BUFx8, on the nearest ungated net above its channel registers, so the
  macros are clocked 18 to 69 ps early at SS (18 to 42 ps at FF). Hanging the pins on
  the tree directly slowed its upper nets by about 150 ps.
* Scan chains are reordered clock leaf by clock leaf after the tree, keeping their
  members: links across leaves fell from about 5,000 to 1,281 and the hold buffers at
  the tree stage from 6,449 to about 2,100.

Figures
-------

================ ============================== ============================== ========================
stage            setup (worst slack)            hold (worst slack)             other
================ ============================== ============================== ========================
6 clock tree     clk +50.1 ps                   +5.3 ps                        2,145 hold buffers
7 global route   +40.8 ps                       +6.6 ps                        overflow 3 tracks on 3
                                                                               edges, 1,536 more hold
                                                                               buffers
7 detailed route --                             --                             0 violations, 0 antenna
8 final          func clk +51.4 ps (SS),        +6.9 ps (FF); hclk +7.4 ps     55,554 cells, 54.7%
                 hclk +642.7 ps; shift met                                     utilization
================ ============================== ============================== ========================

Hold buffers came to 3,681 in all, 6.6% of the cells. Flavours in the final netlist:
RVT 71.3%, LVT 25.8%, SLVT 2.9%. The ``clk`` tree's mean insertion delay was 296 ps
at SS and 179 ps at FF, with a spread over the registers of 55 ps and 32 ps; ``hclk``
112 ps and 63 ps, spread 2 to 3 ps.

A partial sign-off run on this database (slack, clocks, electrical, placement,
macros, grid, routing) passed every check it ran:

.. code-block:: text

   setup_slack_func_SS_ns   0.0625     hold_slack_func_FF_ns  0.0068
   setup_slack_shift_SS_ns  0.5798     hold_slack_shift_FF_ns 0.0068
   clock_skew_ns            0.0560     port_skew_ns           0.0247 (limit 0.030)
   clock_slew_ps            56.1 at typical (limit 60)
   clock_latency_ns         0.303      utilisation_pct        54.7
   placed_cells             55,554     cell_area_um2          10,117

Not run on it: DRC, LVS, power, IR drop, equivalence, gate simulation and the bench
on the final netlist. Global routing ended with 3 tracks of overflow, on edges that
still had free tracks, and detailed routing closed with no violation. The tree builder
did not reach its 30 ps skew bound (it reported about 41 ps). Only filler cells were
placed: there is no metal fill and no decap. The clock slew at typical (56 ps against
60) and the port skew (24.7 ps against 30) leave little margin.

.. image:: alvine_exp_routed_r1.png
   :width: 480
   :alt: routed layout of run R1
