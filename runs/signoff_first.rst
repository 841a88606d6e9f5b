P5 to R5: placed timing met, the first complete sign-off, RTL freeze
=====================================================================

These runs took the trial netlist from the packer's placed-timing miss of run P4 to a
layout that signs off. Three RTL changes came out of them, each from a report, and the
last of them is the frozen RTL. Every layout run is ``make synth layout`` at 8 threads
from a clean checkout; placements marked CI are ``make place-ci`` at 4 threads, as CI
runs it.

P5: the packer lane rebalanced (commit 0adf6c1)
-----------------------------------------------

Run P4 missed the placed bar in the second conversion stage: a five-level barrel shift
and a rippled rounding increment behind the round-up decision. The first stage now
decodes the shift into one-hot coarse (0, 4, 8, 12, 16) and fine (0 to 3) selects, and
the second shifts in two AND-OR levels and forms the increment beside the decision,
which then only selects. That moved the worst path into the first stage, where the
40-bit subtraction rippled into the payload mux (-46.4 ps, then -62.3 ps with the word
taken out of the mux). The normalized word is now registered straight from an explicit
parallel-prefix subtraction of the upper 24 bits, with the borrow of the low 16 bits
formed apart. Each step was proved equal to the previous lane by a sequential miter
over four cycles, which fails when a rounding term is dropped.

.. code-block:: text

   P5 func clk  setup WNS -35.1 ps, TNS -119.9 ps, 6 endpoints (bar -50 ps)
      u_swizzle/e1_lanes[267] (SDFHx1, 14.5 fF)      170.3
      u_swizzle/_2750_ (INVx1, fanout 9)              297.0
      ... 17 cells of the prefix subtraction ...
      u_packer/g_lane[8].u_convert.scaled_q[14]/D     973.0   slack -35.1
   shift clk, hclk  met

The rest of the path is the swizzle register's weakest scan flop and an unsized
inverter driving nine loads across the die, which placement does not resize. The cells
went from 47,355 to 49,577 at synthesis, about 140 more for each lane.

R3: first layout of the rebalanced packer (commit 0adf6c1)
----------------------------------------------------------

Routed with no violation and 2 tracks of overflow. A partial sign-off (``--only
drc,lvs,slack,electrical,clocks``) passed DRC, LVS, electrical and slack, with setup
+39.3 ps and hold +3.9 ps. The layout checks passed too. The register slave's fix came
in before the rest of the run, so R3 went no further.

R4: the register slave's holding register (commit 5ef625a)
----------------------------------------------------------

The first crossings run with entries for every synchronizer showed six crossings from
the ``hresetn`` port into the slave's state, request and response flops, which take the
port as a synchronous clear. The assertion is asynchronous, so at the edge where it
falls these flops can take a mix of reset and next values. Worked through, a write
caught between its wait and busy states leaves the state reading WAIT with the request
high, and the holding register then reloaded under that request with the bus's data of
the reset cycle. A scratch simulation with the split forced showed ``CTRL.ENABLE``
ending at 0 after a write of 1. The holding register now loads wherever a request may
rise next, without the ``fab_rst`` term, and only while the request is low. The
crossing stays listed as ``other`` with that reason. No simulation of the real design
can show the split, so the bench does not cover it.

R4's full sign-off run passed 20 checks. Its failures were the pending rows that the
run had closed (structure, crossings, equiv, rtl), the testbench's check of
``scan_out``, which fails every gate-level run once the chains are stitched (gatesim,
power, IR), and ``record``, which had no figures yet. DRC, LVS, mutants, clocks, slack
(+89.0 ps setup, +5.0 ps hold) and the rest passed.

The four-state run of the new ``make four-state`` check hung every memory export in
the RTL. The coalescer selects its idle line and slot from ``cp_addr``, which had no
reset, and the simulator carried the unknown index into the burst queue's count at the
first edge after reset, where hardware picks one of four zero bits. This was simulation
pessimism, but a chip simulation in four states would hang the same way, so
``cp_addr`` got a clock gate with the reset term and a synchronous reset (commit
7c3cc12). It explains the earlier four-state hang of the main bench at seed 3.

P6 and R5: the frozen RTL signs off (commit 7c3cc12, run from 1a0332e and 63b152a)
----------------------------------------------------------------------------------

========================= ======================= ======================= ==================
stage                     setup worst slack (SS)  hold worst slack (FF)   other
========================= ======================= ======================= ==================
P6 placement (CI), func   clk +2.4 ps             met                     hclk +710.8 ps
6 tree, func              clk +41.9 ps            clk +5.9 ps             hclk met
7 route and 8 final       clk +70.0 ps            clk +7.5 ps             0 violations,
                                                                          5 tracks overflow
sign-off, every corner    +79.2 ps                +6.5 ps                 both modes
========================= ======================= ======================= ==================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 1a0332e, and again on a
clean checkout of 63b152a after the bench began to judge every ring read's wait (the
same layout, the same verdicts, power 91.51 mW; runs/signoff.csv holds this run):

.. code-block:: text

   PASS  lock size structure design crossings equiv bench coverage rtl placement grid
         lvs parasitics electrical slack corners macros power routing ir gatesim
         exceptions constrained clocks sdc drc mutants goals
   N/A   frozen rebuilt antenna levels faults record
   SIGNOFF PASS alvine_exp: 28 passed

   slack     setup/func/SS 0.079234 ns, rf_desc[25] to u_input/load[0]
             hold/func/FF 0.006505 ns, scan_in[15] to u_regs/ahb_hrdata[6]/SI
   clocks    port_skew/func/SS/clk 0.041 ns (at most 0.05); slew/func/TT 53.95 ps (at most 60)
   ir        drop/VDD 0.786 % (at most 2), drop/VSS 0.731 %, ideal supplies on the M9 pins
   power     91.52 mW, workload run, func, TT
   coverage  lines 99.8 %, branches 99.8 %; not reached: rtl/exp_regs.sv 184-185
   mutants   27 of 30 caught (90 %), control 20 of 20
   size      51,360 cells, buffers and ties aside

   make signoff: signoff run pass, layout checks pass, scan shift pass, four-state pass

The project's own checks on the same layout:

.. code-block:: text

   utilization   55.0% (cells 11,246, taps 184, macros 17,157 um2 over 51,961 um2),
                 54.5% without the 3,347 hold buffers; target 56% within 3
   SLVT share    2.7% (1,703 of 63,615 cells); LVT 21.6%, RVT 75.8%
   outline       281.88 x 187.92 um, 3:2, long edges north and south; every pin on its side
   clk tree      SS insertion 277.8 / 296.5 / 339.3 ps, spread 61.5 ps;
                 FF 170.9 / 181.5 / 202.3 ps, spread 31.4 ps
   hclk tree     SS 110.8 ps mean, spread 1.2 ps; FF 62.7 ps, spread 1.3 ps
   hold buffers  3,347 of at most 5,500: 539 on scan shift paths, 2,808 functional, none
                 at SRAM pins
   scan shift    16 chains of 1,178 to 1,179 clk flops and 55 hclk flops, each PASS
   four-state    every control output known after reset, on the RTL and the netlist

What the figures leave open. The ring banks' clock pins arrive 10 to 31 ps ahead of
the mean register at SS, as planned, but the burst RAMs' arrive 33 ps after it; hold
into them passes at every corner, and the layout checks only report this. The IR drop
is computed with ideal supplies on the block's M9 pins, not with the top's bumps. The
macros have typical timing views only, so paths through them are estimates. The DRC
deck ran on 111 of 551 windows, and 73,325 markers in the 15 rules that stock blocks
break too are not judged. Crossings from ``hresetn`` into the slave are listed as
``other`` and taken on their reason.

RTL freeze
----------

The RTL is frozen at commit 7c3cc12. Later RTL changes need a reason from a report, a
review or a failing test, and the record of the run that shows it.

.. image:: alvine_exp_routed.png
   :width: 480
   :alt: routed layout of run R5
