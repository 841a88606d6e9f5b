P4 and R2: the committed design with the full flow
==================================================

Both runs were meant to start from a clean checkout of commit d82aed8 (the RTL of run
P3 with the flow of run R1). The layout that the build folder held as R2's, which the
crossing, structure and gate-level checks of the next record first read, turned out to
be of an older netlist, from before the ring's channel read registers (its ring reads
answer 2 edges after the request, where the interface requires 3). Whether the figures
below came from that netlist or from d82aed8's is not known, so the runs of
``signoff_first.rst`` replace them. P4 is the placement that CI makes, on 4 threads; R2 is
``make synth layout`` on 8 threads, through the tree, routing, the final views and
the GDS.

P4: placement misses by 9.6 ps more than the bar
------------------------------------------------

.. code-block:: text

   func   clk   setup WNS -59.6 ps, TNS -141.0 ps, 6 failing endpoints; hold met
          hclk  met (worst +600 ps or more); bounded paths met
   shift  clk, hclk  setup and hold met
   die 279.45 x 186.30 um, 53.5% placed (cells 10,001, taps 182, macros 17,157 um2)

All six failing endpoints are the result register of one packer lane
(``u_packer/g_lane[10].u_convert.result``), in the conversion's second stage:

.. code-block:: text

   payload_q[5]/QN (SDFHx1)    157.5   12.3 fF, 198 ps slew
   _14363_ (INVx1)              255.1
   ... 18 cells of the rounding increment (AO32, AND2, NAND2, NOR2, OR3) ...
   _14505_ (AO332x1)            987.6
   result[15]/D                 990.3   required 930.7, slack -59.6

The path starts at the weakest scan flop, which the swap put in, driving 12 fF, and
runs through the round-to-nearest increment as a ripple. Placement runs no timing
repair, so the flop and the first inverter keep their sizes; run P3, with the earlier
placement settings, met this stage with +27 ps, and R2 meets it after repair. The bar
of -50 ps at placement is missed, so the packer's second stage is the next RTL work:
the increment can move to a carry-select form, or part of the rounding to the first
stage, keeping the two stages that the 8-cycle limit allows.

R2: through routing to GDS
--------------------------

========================= ======================== ======================== =============
stage                     setup worst slack (SS)   hold worst slack (FF)    other
========================= ======================== ======================== =============
8 final, func             clk +81.3 ps,            clk +5.5 ps,             routing
                          hclk +643.1 ps           hclk +7.7 ps             violations 0
8 final, shift            clk and hclk met         clk +5.5 ps
========================= ======================== ======================== =============

Global routing ended with 3 tracks of overflow (edges with free tracks left), and
detailed routing with no violation and no antenna violation. The repair inserted
about 4,700 hold buffers over the tree and routing stages. The ``clk`` tree reaches
17,257 registers with a mean insertion of 298 ps at SS (spread 64 ps) and 181 ps at
FF (spread 55 ps); the tree builder kept 43 ps of skew back against its 30 ps bound.
``hclk`` reaches 59 registers at 113 ps and 64 ps, spread under 2 ps.

A first full sign-off run on R2 had given these verdicts when this record was written
(DRC, gate simulation, mutants and the clocks check had not finished):

.. code-block:: text

   PASS  size, design, bench, coverage, placement, grid, lvs, parasitics,
         electrical, slack (39 of 39), corners, macros
   FAIL  structure   21 constant outputs and 31 unread inputs not listed
   FAIL  crossings   171 crossings with no [[crossing]] entry
   FAIL  equiv       16 scan outputs and 17,306 registers differ (scan not declared)
   ERROR power, ir   workload fails on the final netlist: scan_out not 0

The equivalence failures come from the inserted scan, which the configuration now
declares under [[inserted]]. The power and IR errors come from the testbench, which
requires ``scan_out`` to stay 0, true of the RTL but not of the stitched netlist.

.. image:: alvine_exp_routed.png
   :width: 480
   :alt: routed layout of run R2
