P1 to P3: first placements
==========================

All three runs take the synthesized netlist through the floorplan, the grid, the scan
flop swap, timing-driven global placement, chain stitching by location and detailed
placement, on 4 threads, in about 35 s. Timing is read at the slow corner with ideal
clocks and parasitics estimated from the placement.

P1: scan enable at the core period
----------------------------------

The first placement (flow at commit e576b96, on the netlist of that afternoon, whose
coalescer was not yet committed) met every clock but one packer path, and failed 204
endpoints in the bounded-path group:

.. code-block:: text

   group            WNS (ps)     TNS (ps)    failing
   clk                 -13.9        -13.9          1
   path delay          -90.7      -5274.3        204

Every failing endpoint was a scan-enable pin of a ``clk`` flop. The flow's SDC leaves
``scan_en`` free, so that layout repairs hold on the shift paths, and so timed it
against the core clock, with 200 ps of input delay, across the whole die. Scan enable
switches only in shift mode, where it has 5 ns, so the flow's SDC now bounds it at the
shift period less the scan budget (4,000 ps). The sign-off modes are unchanged: the
functional mode holds it at 0 and the shift mode times it at 5 ns.

P2: the core reset was untimed
------------------------------

Placement of commit 77e5322 failed 9 endpoints by up to 127 ps:

.. code-block:: text

   u_ring/land_pick[1]/QN        55.6   fan-out 10
   rebuffer3584/Y (INVx2)       244.6   fan-out 20
   rebuffer4762/Y (BUFx2)       512.0
   u_ring/_07650_/Y (AO332x1)   742.9   16.96 fF, 271 ps slew
   u_ring/ring_rsp_data[113]/D 1067.7   required 940.4, slack -127.2

Until that commit the reset gating of ``rf_ready`` and ``ring_req_ready`` was bounded
with ``set_max_delay -from`` the reset synchronizer's output pin. The timer takes such
a pin as the start of its paths and cuts every other path through it (STA-3441), so
the core reset's fan-out to the whole core went untimed, and placement spread the
design differently. With the bound set ``-through`` that pin, the reset is timed, and
the worst path is the ring's read mux: a bank read, a five-way AND-OR across the
250 um bank row and the skid mux, in one cycle, with each pick bit buffered out to 256
gates in channels far apart.

The fix follows the architecture, which puts read registers in each bank channel:
each channel now captures its bank's read word beside the banks, and the row-wide
combine runs a cycle later from registers. Read latency grew from 2 to 3 edges, which
the interface allows, the skid buffer grew to three entries to keep back-to-back
reads, and ``exp_ring`` grew from 4,517 to 5,867 cells.

P3: trial netlist placed
------------------------

Commit 7c687be, the trial netlist of 47,355 cells:

.. code-block:: text

   func    clk          setup worst slack   +27.0 ps   hold +12.1 ps
           hclk         setup worst slack  +681.2 ps   hold  +6.6 ps
           asynchronous                     +54.5 ps
           path delay                       +34.3 ps
   shift   clk, hclk    setup and hold met
   die 279.45 x 186.30 um, ratio 1.500
   utilization 53.7% placed (cells 10,072, taps 182, macros 17,157 um2
   over a core of 51,060 um2), 56.6% with 15% growth for tree and repair
   16 chains: 15 of 1,150 or 1,151 clk flops, one of 55 hclk flops

The worst ``clk`` path now runs inside the coalescer's line address update
(``u_coalesce/next_line``). Placed timing is within the 5% that the trial netlist
asks for in both modes. Not yet run: the clock tree, hold at the fast corner, routing,
and the full sign-off. A trial global route of the P1 placement, outside the flow,
showed 127 tracks of overflow on 124 gcell edges, the tightest at 104% at the foot of
the bank row; routing will show whether the channels need more room.
