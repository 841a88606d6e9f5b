E0 and E1: the I/O ECO revision
================================

The ECO revision is built by ``make eco`` from the base's final database
(``build/pnr/8_final.odb``) into ``build/eco``, with the scripts of eco/: the AXI4
pins move to the east edge, the design is timed with the ECO's constraints
(constraints/alvine_exp_eco.func.sdc), repaired by sizing and buffering with every
clock cell, clock net and register held, and routed incrementally. Sign-off uses
signoff/alvine_exp_eco.toml, whose limits file gives the two new budgets ahead of the
specification's, and whose frozen table starts from the base's final DEF.

E0: the stage developed on the layout of run R5
------------------------------------------------

The scripts were first run on R5's layout, which had the old outline and had been laid
out at 400 ps. There the ECO had something to repair: with the ECO's constraints the
worst path (``rf_desc[25]`` into ``u_input``) was at -23.3 ps, and the repair brought it
to +13.3 ps with 50 added, 223 resized and 29 moved cells (every moved cell a resized
one that legalization shifted) and 633 rerouted nets. Three things changed on the way:

* Hold repair first padded 77 base paths that already met hold by less than its
  margin, each a new cell. It now repairs only ends below the margin.
* The frozen check's ``pin_order`` keeps every pin's neighbours, and the AXI pins now
  stand next to ``col_credit`` at the foot of the color link, so that pin's neighbour
  changes by design. The configuration keeps ``pins`` (every other pin's shape and
  place) and leaves ``pin_order`` out.
* R5's color link stood low on the east edge, so its AXI pins came to a 0.096 um
  pitch. The base now places the color link higher, and the same rule (the color
  link's pitch, rounded down to whole M4 tracks) gives 0.24 um.

E1: the ECO on the signed-off base of run R9 (commit da0018a)
-------------------------------------------------------------

Because the base flow already timed the changed ports at 500 ps, the ECO on R9 had no
setup or hold end to repair. It resized the port inverters and buffers that now drive
lengthened AXI nets, for slew and capacitance, and added two slew buffers:

.. code-block:: text

   Base cells without fillers: 62548
   Clock cells: 1118 on 1120 nets, unchanged
   AXI4 pins: 342 on M4 at the east edge from 2.00 to 84.08 um, 0.240 um apart
   cells added         2
   cells removed       0
   cells resized     146
   cells moved        13
   nets rerouted     490
   Before repair: setup 59.8 ps, hold 7.4 ps, setup TNS 0.0 ps
   After repair:  setup 59.7 ps, hold 7.4 ps, setup TNS 0.0 ps
   Routing violations: 0
   Antenna violations: 0

The 13 moved cells are resized ones that legalization shifted. Added and moved
together are 15 of the 1,876 that 3% of the base's 62,560 instances (fillers and taps
aside) allows. The project's own check (``make eco-check``) passed:

.. code-block:: text

   PASS cell changes: 62560 base instances without fillers and taps; added 2, removed 0,
        resized 146, moved 13; added and moved 15, at most 1876.8 (3%)
   PASS clock tree: 1118 clock cells unchanged, 18878 clocked instances on their own clock nets
   PASS AXI4 pins: 342 pins on the east edge below the color link, in bit order
   PASS other pins: 1278 other pins unchanged

Slack on the changed interfaces, worst port at SS (``make eco-budget-report``, after
extraction):

============================== ==================== ==================== ====================
interface                      R9, base budgets     R9, ECO budgets      E1, ECO budgets
============================== ==================== ==================== ====================
``rf_`` inputs                 +197.6 ps            +104.8 ps            +96.7 ps
                               (``rf_desc[15]``)    (``rf_desc[15]``)    (``rf_desc[15]``)
``axi_`` outputs               +308.8 ps            +181.3 ps            +151.0 ps
                               (``axi_awaddr[25]``) (``axi_wdata[252]``) (``axi_awaddr[25]``)
============================== ==================== ==================== ====================

The clock tree is the base's by cell, place and leaf, and its timing moved by under
1 ps: the layout checks give a ``clk`` insertion of 304.9 ps (R9) and 305.2 ps (E1) at
SS, 187.5 and 187.6 ps at FF, the same spread (54.0 ps, 50.0 ps) and the SRAMs' lead
within 0.1 ps. Both revisions pass the layout checks, scan shift through all 16
chains and the four-state run.

A full sign-off run of signoff/alvine_exp_eco.toml on E1 passed every check but
``record``, which had no row for the revision yet (the final run writes it):

.. code-block:: text

   PASS  frozen       ports, clock_tree, logic, outline 0 changes; pins 0 changes
                      (frozen.except allows the 342 AXI4 pins)
   PASS  slack        39 of 39: setup +74.9 ps (SS, axi_awready to u_axi_write.aw_ptr[6]),
                      hold +7.6 ps (FF)
   PASS  clocks       16 of 16: port skew 23.2 ps of 50 at SS
   PASS  equiv, rtl   the final netlist equals the synthesized one and the RTL
   PASS  drc          0 violations (the deck ran on a fifth of the die's windows)
   PASS  ir           VDD 0.737 %, VSS 0.725 %
   PASS  power        90.8 mW at TT on the workload
   PASS  goals        die_area_um2 51460 (at most 52050), eco_changed_pct 0.024 (at most 3)
   figures: cells_added=2 cells_removed=0 cells_resized=146 cells_moved=13
            nets_rerouted=586 wire_length_um=838398

The worst setup path of the ECO is now an AXI4 input, whose budget did not change:
``axi_awready`` enters at the east edge and reaches the AW pointer in the coalescer,
74.9 ps to spare, against 102.9 ps for the base's worst path. The sign-off command
counts 586 rerouted nets where the ECO's own report counts the 490 whose wires it
released; the router also rewires some neighbours, and the difference was not
traced net by net. Not run on
the ECO revision: the SRAMs still have typical views only, IR drop takes ideal
supplies, and the DRC deck ran on a fifth of the windows, which may leave out the
east-edge strip where the AXI wires were rerouted.

.. image:: alvine_exp_eco_routed.png
   :width: 480
   :alt: routed layout of run E1
