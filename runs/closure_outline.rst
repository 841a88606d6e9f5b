R6 to R9: the base revision closed at the 56% outline
======================================================

Run R5 signed off at 55.0% utilization on a die of 52,971 um2, over the outline goal of
52,050 um2 that 56% gives. These runs moved the base to a smaller die, and laid it out
for the I/O ECO that follows: the flow now times the ``rf_`` inputs and the AXI4
outputs at the ECO's 500 ps (constraints/alvine_exp.flow.sdc, with its reason), while
sign-off of the base keeps 400 ps. Every run is ``make synth layout`` at 8 threads on
the frozen RTL; the netlist of the new flow constraints has 51,383 cells.

============================== ============ ============ ============ =================
figure                         R5           R6           R8           R9
============================== ============ ============ ============ =================
commit                         63b152a      657a0c2      7b9a4f0      042ce3d
die (um)                       281.88 x     278.64 x     277.83 x     277.83 x 185.22
                               187.92       185.76       185.22
die area (um2)                 52,971       51,760       51,460       51,460
utilization                    55.0%        56.2%        56.3%        56.3%
setup WNS func / shift, SS     +79.2 / met  +65.9 / met  +118.2 / met +102.9 / +522.4
  (ps)
setup TNS, both modes          0            0            0            0
hold WNS at FF (ps)            +6.5         +4.8         +5.7         +7.6
global route overflow          5            2            --           1
routing violations, DRC deck   0, pass      0, not run   0, not run   0, pass
hold cells (um2)               3,347        3,785 (328)  3,253 (237)  3,685 (263)
power at TT (mW)               91.5         not run      not run      90.8
wire length (um)               764,947      803,550      --           806,120
IR drop VDD / VSS              0.79 / 0.73% not run      not run      0.74 / 0.73%
sign-off                       PASS         partial      FAIL (equiv) all checks pass
============================== ============ ============ ============ =================

Setup and hold figures are the sign-off command's, over SS, TT and FF. R6 and R8 ran
only part of sign-off (named in each section below). R7 ran the flow only.

R6: the smaller outline (commit 657a0c2)
----------------------------------------

The floorplan took its growth from scan netlist to routed cells from R5 (11%) rather
than the 15% of large ASAP7 blocks, and rounded the core height down to a pair of rows
instead of up. The color link's pins moved up to 0.48 to 0.83 of the east edge,
beside the bank row, so that the ECO's 342 AXI pins fit below them at 0.24 um (the
review of the ECO plan showed that the old 0.30 to 0.47 left 54 um for 82 um of
pins). The SRAM clock now climbs the tree until it is 20 ps ahead of its writers at
every corner. The layout checks passed at 56.2%, and sign-off's slack, clocks,
electrical, placement and routing checks passed. The hold breakdown, new in the
layout checks, put 2,532 of the 3,785 hold buffers behind the 581 ``rf_`` inputs:

.. code-block:: text

   PASS hold buffers: 3785 of at most 5500: input ports 2600 (rf 2532, ring 50, ...),
        scan shift (SI pins only) 675, ... register to register across leaves ... 510
   PASS hold capture leaves fast: ... rf 1182 registers -4.5 / +0.5 / +2.1

The capture registers sit within 5 ps of the mean arrival at FF, so the leaves were
not the cause. Each input has a zero minimum delay from the reference register's
early edge, while the capture register is timed at its late edge under the 5%
derate, and the 8 ps uncertainty and the flop's hold come on top: 30 to 40 ps to
fill with buffers of about 10 ps each.

R7: delay cells for hold (flow only)
------------------------------------

Hold repair was allowed the kit's delay cells ``HB1xp67`` to ``HB4xp67``, which the
platform's bar on ``*xp*`` sizes had kept out. Hold cells fell to 2,865 (193 um2),
1,832 at the ``rf_`` inputs. With the smaller cell area the layout fell to 55.89%:

.. code-block:: text

   FAIL utilization: 55.89% (cells 11032, taps 182, macros 17157 um2 over a core of
        50762 um2) ... at least 56.0%

The growth was set to 9% and the tap estimate, which counted whole rows and came to
267 um2 against 182 um2 placed, now counts only the rows' free part.

R8: 56.3%, and a chain end that moved a functional load (commit 7b9a4f0)
------------------------------------------------------------------------

The die came to 277.83 x 185.22 um and the layout checks passed at 56.3%. A full
sign-off run then failed equivalence:

.. code-block:: text

   FAIL  equiv   fail outputs: 1 of 918 outputs differ from the synthesised netlist:
                 axi_wdata[252]
   ERROR power   the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL:
                 ... W beat 0 of burst to 00109640 (wave 2): ... 1 bytes differ

``axi_wdata[252]`` had come to be driven from a coalescer line flop. The clock-tree
stage reorders each scan chain by leaf and moves the chain's end to the new last flop.
It found the scan output through the buffers on the way and moved the first of them.
Placement's slew repair had put ``load_slew5509`` on the old last flop's output,
driving both the port's inverter and the scan output buffer, so moving it moved the
port too. The stage now moves only the buffer that drives the scan output port, and
drops buffers left without loads. R5 had no such shared buffer, which is why its
sign-off passed.

R9: the base signed off at its outline (commit 042ce3d)
--------------------------------------------------------

The same flow with the chain end mended. Sign-off ran every check and passed all but
two: ``goals``, only because the pending row for the outline goal had nothing left
under it (the row was removed), and ``record``, because the figures had moved from
R5's (renewed with ``--record`` in the final run):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed   (port skew 23.4 ps of 50 at SS)
   PASS  drc          3 of 3 items passed     (the deck ran on 107 of the die's 532 windows)
   PASS  ir           VDD 0.737 %, VSS 0.725 % (at most 2)
   PASS  mutants      27 of 30 caught, 20 of 20 in control logic
   figures: die_area_um2=51460 core_area_um2=50464 cell_area_um2=11085
            wire_length_um=8.0612e+05 power_mw=90.799 setup_slack_ns=0.10285
            hold_slack_ns=0.007608

The project's checks passed: utilization 56.32%, SLVT 2.5%, ``clk`` insertion 304.9 ps
mean at SS with a spread of 54.0 ps, the SRAMs 18 to 36 ps ahead of their writers at
FF, 3,685 hold cells, scan shift through all 16 chains. With the ECO's constraints the
base leaves 104.8 ps on the worst ``rf_`` input (``rf_desc[15]``) and 181.3 ps on the
worst AXI output (``axi_wdata[252]``) at SS (``make eco-budget-report``), against
-22.6 ps on ``rf_desc[25]`` in R5, which was laid out at 400 ps.

Not checked or estimates: the SRAMs have typical timing views only, so paths through
them and their power are estimates; IR drop takes ideal supplies at the M9 pins; the
DRC deck ran on a fifth of the die's windows; the hold cell count moves by a tenth
between runs whose trees differ a little (2,865 in R7, 3,253 in R8, 3,685 in R9).

.. image:: alvine_exp_routed.png
   :width: 480
   :alt: routed layout of run R9
