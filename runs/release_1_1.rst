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
