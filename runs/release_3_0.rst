Y0 to Y2: release 3.0, the 1.1 GHz grade
========================================

Release 3.0 lays release 2.1's function out again with a 909 ps ``clk``, in 2.1's outline and
with 2.1's pins, for the shader core's faster bin. The RTL is 2.1's patched copy (no grade
patch), synthesized at the new period by ``make v30-synth``; the base runs the flow of 2.0 with
the grade's constraints in ``build/v30/base``, and the I/O ECO revision the scripts of ``eco/``
on that base in ``build/v30/eco``. The specification's section Release 3.0: the 1.1 GHz grade
gives the budgets, the reasons and the figures.

.. image:: alvine_exp_v30_routed.png
   :width: 640
   :alt: routed layout of run Y1

The picture is the routed base revision of run Y1. The floorplan, the macros and the pins are
those of 2.1; the cells and wires are new. The ECO revision (run Y2) is
``alvine_exp_eco_v30_routed.png``.

What ran
--------

==== ================================================================ ==================
run  layout                                                           commit
==== ================================================================ ==================
--   release 2.1's layouts X1 and X2 timed at 909 ps (the plan)       0cf0e54
Y0   first trial: the 2.0 flow unchanged at 909 ps (setup repaired    scratch, before
     first on the routes, crossings at 1 ns, ``hclk`` at 2.5 ns,      924a3c2
     186 pF of decap)
Y0H  hold repaired first on the routes, crossings at 909 ps           scratch, before
                                                                      924a3c2
Y0C  Y0H's netlist and tree with setup repaired first on the routes   scratch
Y1   release 3.0 base: ``hclk`` at 2.27 ns, 189 pF of decap           924a3c2 and later
Y2   release 3.0 I/O ECO revision, from Y1                            924a3c2 and later
==== ================================================================ ==================

Release 2.1 at 909 ps
---------------------

The flow's timing (SS, 5% derates, extracted wires) of X1 and X2 with the grade's
constraints, before any layout work:

========================= =========== =========== =========== ===========
                          X1, 909 ps  X2, 909 ps  X1, 1.0 ns  X2, 1.0 ns
========================= =========== =========== =========== ===========
worst setup               -60.7 ps    -60.7 ps    +30.3 ps    +30.3 ps
TNS                       -433.7 ps   -721.0 ps   0           0
endpoints failing         25          39          0           0
endpoints under 60 ps     214         249         4           6
hold, FF                  +6.6 ps     +6.7 ps     +6.6 ps     +6.7 ps
========================= =========== =========== =========== ===========

Four gate-bound classes held 99% of X1's TNS: the packer's convert stages (``normalized_q``
and ``coarse_select_q`` to ``result``), the swizzle register to the first convert stage in all
16 lanes, and the compaction's ``cp_slot_valid``. They are 15 to 26 levels deep with 2 to 6 ps
of wire. X2 added the register-file inputs at the ECO's 500 ps (13 endpoints, -46.5 ps), which
carry two hold cells (117 ps) on their long path. The class table is in the specification.

The spread between runs
-----------------------

R9 (+102.9 ps), W1 (+38.9 ps) and WC (+16.2 ps) were traced stage by stage on their kept
databases (WC rebuilt at 4 threads from the same netlist). The worst paths were the convert
stages in all three at every stage, and the stage that separated them was the repair on the
routes:

====== =================== =================== ====================== =================
run    after the tree's    estimate on the     setup repair on the    final, extracted
       repair              routes              routes                 (flow)
====== =================== =================== ====================== =================
R9     +40.1 ps            +13.4 ps            kept, to +84.8 ps      +91.6 ps
W1     +34.0 ps            +29.9 ps            not run (above aim)    +30.3 ps
WC     +16.5 ps            +6.4 ps             to +36.8, taken back   +10.6 ps
====== =================== =================== ====================== =================

WC's repair was taken back whole because hold was not yet repaired on the routes (a scan input
8.5 ps short). Rebuilt from WC's tree database with hold repaired first, the same netlist
reached +98.7 ps; with a 25 ps setup margin instead it reached +40.3 ps. The grade therefore
repairs hold first on the routes (``FLOW_HOLD_FIRST``), and the earlier releases keep their
order.

The grade's runs
----------------

Flow timing at SS (5% derates) of each run's final layout, and sign-off's where it ran:

=============================== =========== =========== =========== =========== ===========
figure                          Y0          Y0H         Y0C         Y1          Y2
=============================== =========== =========== =========== =========== ===========
setup, flow, final              +42.6 ps    +21.0 ps    +25.9 ps    +44.1 ps    +26.5 ps
                                                        (routed)
setup, sign-off                 --          --          --          +53.5 ps    +27.7 ps
hold (FF), flow                 +8.1 ps     +5.1 ps     +7.0 ps     +5.1 ps     +5.6 ps
hold (FF), sign-off             --          --          --          +4.5 ps     +5.6 ps
hold cells added by repair      2,473       4,294       --          3,911       Y1's
repairs taken back              0           0           0           0           --
ECO: added / moved              18 / 21     2 / 24      --          --          16 / 8
=============================== =========== =========== =========== =========== ===========

Y0 met 909 ps with the 2.0 flow unchanged, so no RTL change was needed. Its sign-off power run
failed on the fabric clock: the testbench runs ``hclk`` at 2.5 core periods, 2.27 ns, and the
constraints signed it off at 2.5 ns, so the workload ran a clock faster than the signed-off
one. The bench check failed the same way on ``design.json``'s 2.5 ns. From Y1 the grade's
constraints and design file take ``hclk`` at 2.27 ns. The same power run gave the grade's
power for the decap amount (99.9 mW, 22.8 mW of logic), and Y1 places 189 pF.

Y0H and Y0C ran from the same netlist and tree. Hold first ended 4.9 ps below setup first
after routing, with more hold cells placed before the setup repair; neither repair was taken
back, so this netlist did not meet the case that hold first prevents. The four runs end
between +21.0 and +44.1 ps by the flow and all meet 909 ps; Y1 reads 9.4 ps better at
sign-off than by the flow.

Y2's ECO stage estimated +25.8 ps after its repair, on the pins' new global routes; the
extracted final gave +26.5 ps. In Y0H the stage's estimate was -5.9 ps and the extracted
final +13.2 ps, so the stage's own figure is a guide only, and sign-off judges the result.

Against release 2.1
-------------------

Sign-off's figures at SS in functional mode unless named; leakage is the Liberty figure of
the standard cells (``make leakage-report``), hold cells and utilization the layout checks'.

=============================== ================ ================ ================ ================
figure                          X1 (1.0 GHz)     X2 (1.0 GHz)     Y1 (1.1 GHz)     Y2 (1.1 GHz)
=============================== ================ ================ ================ ================
setup, worst                    +38.9 ps         +38.9 ps         +53.5 ps         +27.7 ps
hold, worst (FF)                +5.8 ps          +5.8 ps          +4.5 ps          +5.6 ps
SLVT share                      3.3%             3.5%             2.1%             2.3%
cell area                       11,287 um2       11,287 um2       11,271 um2       11,273 um2
utilization                     56.7%            56.7%            56.7%            56.7%
hold cells                      4,127            4,127            3,865            3,865
wire                            797,428 um       828,967 um       800,320 um       832,416 um
power at the workload (TT)      91.6 mW          91.6 mW          100.2 mW         100.2 mW
standard-cell leakage, TT       85.6 uW          86.3 uW          72.1 uW          72.8 uW
standard-cell leakage, SS       720.2 uW         724.3 uW         644.1 uW         648.4 uW
=============================== ================ ================ ================ ================

The grade meets a 9% shorter period with less SLVT than 2.1 (1,321 cells against 2,080), so
its standard cells leak less. Its power rises with the clock: 23.1 mW in the logic against
21.4 mW, and the SRAMs counted at 3.3 mW each against 3 mW.

Sign-off and the project's checks
---------------------------------

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of d7bb033,
with an empty build folder, 8 layout threads and the two grade revisions signed off side by
side on 7 cores each (1 hour 13 minutes in all). It first built release 2.1's layouts, whose
final DEFs, netlists, SPEFs and GDS equal 2.1's release run (the GDS apart from its dates),
then the grade's synthesis and layouts, which equal those of Y1 and Y2 in the working folder
byte for byte, so the recorded figures are the release's.

.. code-block:: text

   SIGNOFF PASS alvine_exp_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alvine_exp_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   base_v30: signoff run pass, layout-checks pass, scan-shift pass, four-state pass, four-state-bench pass
   eco_v30: signoff run pass, layout-checks pass, scan-shift pass, four-state pass, eco-check pass

Both configurations passed the frozen check (Y1 against X1's ports, pins, pin order and
outline; Y2 against Y1, with the 342 AXI4 pins excepted), the record check (19 figures within
2% of runs/signoff.csv), DRC and LVS. The four-state runs of the bench ran at 909 ps (``clk
0.909 ns hclk 2.272 ns``). The ECO check counted 16 cells added, 8 moved and 156 resized of
64,078 (24 against at most 1,922), none displaced, and the tree unchanged.

``make handoff`` on the same checkout (3 minutes) wrote release 2.1's views first, which
equal its release run's, and then both grade revisions' views: GDS, abstract LEF, Liberty at
SS and FF (each corner in a session of its own, with ``clk`` at 909 ps), netlists, SPEF, the
SDC of each mode, the pin order and the list of all 880 spares. The pin check passed on both
(1,618 pins each), with each pin order file byte-identical to 2.1's of the same revision and
every port's shape and layer equal to 2.1's final DEF.

Releases 1.0 to 2.1
-------------------

A clean checkout of 077e4ee ran ``make signoff-layouts`` and ``make handoff`` with ``RELEASE``
set to 1.0, 1.1, 2.0 and 2.1 in turn (38 minutes at 8 threads). Every final DEF, netlist,
power netlist and SPEF, every synthesized netlist and every hand-off view equals the earlier
builds byte for byte (releases 1.0 to 2.0 against the rebuild of a54f6d7, 2.1 against its
release run of 48394f2), and every GDS apart from the dates in its header: 124 files, none
different. The two stage scripts that the grade changed (``global_route.tcl`` and
``decap.tcl``) keep the earlier behaviour when ``FLOW_HOLD_FIRST`` and ``FLOW_DECAP_PF`` are
unset, and the earlier releases' stages ran again on their changed content and gave the same
databases.

CI
--

``.ci/run`` on a clean clone of a341bb2 with an empty home, alone on the machine, took 13 min
14 s, and on 6746177, after the release run, 12 min 23 s: the function checks on the grade's RTL (lock, design, bench at 909 ps, coverage 99.8% of
lines and branches, mutants 27 of 30 and 20 of 20) beside the grade's synthesis, placement at
909 ps with its floorplan checks, equivalence of the placed netlist and the early sign-off.

What failed on the way
----------------------

* The grade's constraints first lay in a folder of their own, which synthesis could not read
  its sourced files from (it reads only the constraint file's own folder), so it synthesized
  with no clocks. They moved beside the others, and the earlier releases' stamps leave them
  out by name.
* Y0's power and bench checks failed on the fabric clock (above).
* The first release run stopped at once: the nested make of release 2.1's layouts inherited
  the grade's exported flow settings and looked for the grade's netlist. Nested makes of
  another release now run without them (commit d7bb033). The second stopped when the build
  disk filled, in 2.0's ECO routing, and the third ran from an emptied build folder.
* ``make v21-equiv`` had ended undecided since release 2.1; the tool's register map named
  flops that the fix had replaced by spares, and a file of register pairs now lets it decide.
* The clock-ratio runs (``make v30-clock-ratio``) found two misses of the testbench's
  ``err_first`` run (seeds 5 and 28 at the top's ratio, 17 at the bench's own), whose clear
  sweep assumes the write lands at the same edge at every offset. The RTL answers as the rule
  says; the misses stay listed.
