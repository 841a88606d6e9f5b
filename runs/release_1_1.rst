V0 to V2: release 1.1, the AXI4 valids in power-on reset
========================================================

Release 1.1 is a functional ECO on the routed 1.0 databases of both revisions. The
frozen RTL and the 1.0 flow stay as they are. ``make v11`` copies ``rtl/`` and ``tb/``
into ``build/v11/src``, applies ``eco/axi_valids/rtl.patch`` and ``tb.patch`` there,
and runs the stage ``eco/axi_valids/gate.tcl`` on ``build/pnr/8_final.odb`` (run V1)
and on ``build/eco/8_final.odb`` (run V2), then the ECO's incremental routing, the
flow's fill and hand-off step and the GDS. ``make v11-synth`` synthesizes the patched
copy as the reference for equivalence.

Trace of the defect
-------------------

Two effects met in the four-state run of the main testbench. The bench holds
``por_n`` low from time zero, which the simulator does not see as a falling edge, so
the asynchronous clear of the drain reset synchronizer did not act before the first
``clk`` edge. At that edge the valid flops took an unknown clear, and the bench's check
before the second edge saw ``axi_awvalid`` and ``axi_wvalid`` unknown. Every one of the
12 runs failed there and nowhere else (the workload run: 1 error, at 1.499 ns).

The defect that the AXI rule names is there whatever the bench does. A short bench
that lowers ``por_n`` 1 ps after time zero and keeps ``clk`` stopped shows it on the
frozen RTL:

.. code-block:: text

   four states       t=20.501 clk stopped, por_n=0: awvalid=x wvalid=x rf_ready=0 ring_req_ready=0
   random start 6    t=20.501 clk stopped, por_n=0: awvalid=1 wvalid=0 rf_ready=0 ring_req_ready=0
   after 1 clk edge  awvalid=0 wvalid=0

With the patch both valids are 0 from 1 ps after the assertion, in four states and
from random starts, while the ready outputs were already 0 in 1.0. The fix therefore
gates the ports, as the specification's section Release 1.1 says. The main bench needs
no change of its own for the four-state run: on the patched RTL every one of its 12
runs passes in four states (``make four-state-bench``).

Tests of the fix
----------------

The bench patch asserts ``por_n`` 3 ps after time zero and checks both valids low 2 ps
after every assertion until the release. Run axi_drain stalls L2 with both valids
high, stops ``clk`` in its low phase and asserts ``por_n`` (twice), then asserts it at
four phases of a running cycle. On the frozen RTL with the patched bench the sign-off
command's bench check fails in axi_drain and resets_alone, for example:

.. code-block:: text

   axi_awvalid 1 axi_wvalid 1 2 ps after the assertion, por_n asserted at 4341.203 ns, clk stopped
   axi_awvalid 0 axi_wvalid 1 2 ps after the assertion, por_n asserted at 4003.943 ns, clk running

On the patched copy all 12 runs pass, in two states and in four. The four-state bench
with ``+por_valids`` fails on the frozen RTL (``first axi_awvalid x, axi_wvalid x at
3.301 ns, 0 clk edges after por_n fell at 3.300 ns``) and passes on the patched copy.
The mutant draw on the patched copy put one mutant into the new gate
(``axi_wvalid_q`` stuck at 1), and the bench caught it.

V0: gates fed from the nearest copy of drain_rst_n
--------------------------------------------------

The first form of the stage fed each gate from the copy of ``drain_rst_n`` with a pin
nearest the port buffer. On the base's layout that missed the 400 ps budget:

.. code-block:: text

   axi_wvalid   from drain_rst_n  slow  setup slack   -16.3 ps, from u_drain_reset_sync/sync_rst_n$_DFF_PN0_/QN

Those copies hang at the end of a chain of four small buffers (``BUFx2`` and ``BUFx3``,
RVT, up to 18 loads each) that serves the AXI write side's synchronous clears, so the
copy next to ``axi_wvalid`` arrives 837 ps after the clock edge at SS. The stage now
gives the gates a branch of their own: a buffer on the first copy beside the
synchronizer, and a net to both gates that repair may buffer and size while every
other cell and net is held.

V1 and V2: the stage on runs R9 and E1
--------------------------------------

Both revisions get the same four cells: the two gates in front of the port buffers,
the branch buffer beside the synchronizer and one repeater that repair added for the
branch net's slew.

======================= ============ ============ ====================================
                        V1 (base)    V2 (ECO)     note
======================= ============ ============ ====================================
start                   R9 final     E1 final     1.0 databases, rebuilt bit-identical
cells added             4            4            2 gates, branch buffer, repeater
cells removed           0            0
cells resized           0            0
cells moved             0            0
nets rerouted           7            7            valid, gated, branch and repeater nets
routing violations      0            0            incremental routing, 3 s
======================= ============ ============ ====================================

Slack of the new paths at the end of the stage (global-route estimates on the changed
nets, the start's extraction elsewhere):

====================================== ============ ============ ============ ============
path to the port                       V1 setup SS  V1 hold FF   V2 setup SS  V2 hold FF
====================================== ============ ============ ============ ============
``axi_awvalid`` from its valid flop    +320.1 ps    +69.8 ps     +175.2 ps    +102.5 ps
``axi_awvalid`` from ``drain_rst_n``   +251.5 ps    +99.8 ps     +66.2 ps     +146.8 ps
``axi_wvalid`` from its valid flop     +355.9 ps    +55.3 ps     +228.2 ps    +74.7 ps
``axi_wvalid`` from ``drain_rst_n``    +102.4 ps    +162.0 ps    +56.6 ps     +159.1 ps
====================================== ============ ============ ============ ============

The ECO revision's budget is 500 ps, but its AXI nets run to the east edge, so its new
paths have less slack than the base's.

The project's count (``make v11-check``) against each start, and for V2 against the
base's 1.0 database as the I/O ECO counts:

.. code-block:: text

   Release 1.1 base against build/pnr/8_final.def
   PASS cell counts: added 4 of at most 4, removed 0 of at most 0, resized 0 of at most 0, moved 0 of at most 0
   PASS clock tree: 1118 clock cells unchanged, 18878 clocked instances on their own clock nets
   PASS pins: 1620 pins unchanged
   Release 1.1 eco against build/pnr/8_final.def (the I/O ECO's count, pins and tree)
   PASS cell changes: 62560 base instances without fillers and taps; added 6, removed 0,
        resized 146, moved 13; added and moved 19, at most 1876.8 (3%)

The patched RTL's netlist is proved equal to both 1.1 netlists by the project's
equivalence check (``make v11-equiv``: EQUIVALENT, exit 0, for each).

A sign-off run of the logic, layout and deck checks on V1, before the bench changes
were in (configuration of V1 in a scratch copy), passed every check it ran: equiv and
rtl against the patched RTL, frozen (ports, clock tree, pins, pin order, outline and
placement, 0 changes each), crossings, placement, routing, grid, macros, LVS, DRC,
electrical, corners, sdc and constrained. Its timing and clock checks passed on the
same layout: the worst output setup is now the new path to ``axi_wvalid`` at
+162.5 ps (SS), and the synchronizer's output flop joins the port registers (2,161,
was 2,160) with the worst port skew still 23.4 ps at SS.

Release run (commit 97ecaa1)
----------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit 97ecaa1, with
the build folder empty. It synthesized the frozen RTL, laid out the base (run R9's
layout, rebuilt exactly), ran the I/O ECO (E1), applied the 1.1 stage to both (V1 and
V2, bit-identical to the runs above), synthesized the patched copy, and then ran the
sign-off command on each 1.1 configuration under the release bars, followed by the
project's checks:

.. code-block:: text

   SIGNOFF PASS alvine_exp_v11: 30 passed; not applicable: antenna, rebuilt, levels, faults
   base_v11: signoff run pass, layout-checks pass, scan-shift pass, four-state pass, four-state-bench pass, v11-check pass
   SIGNOFF PASS alvine_exp_eco_v11: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_v11: signoff run pass, layout-checks pass, scan-shift pass, four-state pass, v11-check pass

Figures of the release run, each within 2% of its row in runs/signoff.csv:

============================ ========================== ==========================
figure                       V1 (base)                  V2 (ECO)
============================ ========================== ==========================
setup slack, worst           +102.9 ps                  +73.9 ps
worst output setup (SS)      +162.5 ps, ``axi_wvalid``  +101.7 ps, ``axi_awvalid``
                             from the synchronizer      from the synchronizer
hold slack, worst (FF)       +7.6 ps                    +7.6 ps
port skew, worst (SS / FF)   23.4 / 9.3 ps, 2,161       23.2 / 10.3 ps, 2,161
                             port registers             port registers
IR drop VDD / VSS            0.74% / 0.73%              0.74% / 0.73%
power (workload, TT)         90.8 mW                    90.8 mW
mutants, main bench alone    27 of 30, 20 of 20         27 of 30, 20 of 20
coverage, lines / branches   99.8% / 99.8%              99.8% / 99.8%
frozen against 1.0           0 changes (ports, clock    0 changes (the same six)
                             tree, pins, pin order,
                             outline, placement)
============================ ========================== ==========================

The whole run took 103 minutes on 8 threads. ``make handoff`` on the same checkout then
wrote the views of both 1.1 revisions, and their pin order check passed.

Not run in this record: the formal checks of the surviving mutants (``make
formal-mutants``, ``make formal-each-byte``) and the Murphi models, which run outside
``make signoff``; their last results are in tb/README.rst and doc/protocol_models.rst.
