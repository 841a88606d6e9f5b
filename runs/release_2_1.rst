X1 and X2: release 2.1, the first error in ERR_WAVE on spare cells
==================================================================

Release 2.1 makes ``ERR_WAVE`` keep the first DESC, LAST or AXI error and its kind, as
a metal-only fix on the final layouts of both 2.0 revisions (runs W1 and W2). The RTL
change is ``eco/err_first/rtl.patch`` on a copy in ``build/v21/src``, synthesized only as
the reference for equivalence. The layout change is the gate list
``eco/err_first/gates.txt``, made by three stages in ``build/v21/base`` and
``build/v21/eco``: ``1_fix`` wires spare cells into the 2.0 final database,
``2_route`` routes the fix's nets on M2 to M4 with every other wire held and puts their
wiring into the DEF, and ``8_final`` writes the hand-off files. The specification's
section Release 2.1: first error in ERR_WAVE gives the rule, the gates and the reasons.

.. image:: alvine_exp_v21_fix.png
   :width: 640
   :alt: the fix's region of run X1, used spares and the fix's nets marked

The picture is the fix's region of run X1, the north-west corner under the register
slave: the 23 spare cells that the fix uses in green and its 46 nets in yellow, with
the other cells in outline. The groups are 66 to 69 from left to right; the reset net
and the tie nets reach across the region.

What ran
--------

=== ========================================================== ======================
run layout                                                     commit
=== ========================================================== ======================
X0  first trials of the stages in a scratch folder              before beb0a41
X1  release 2.1 base, the fix on W1                             beb0a41 and later
X2  release 2.1 I/O ECO revision, the same fix on W2            beb0a41 and later
=== ========================================================== ======================

The first trials (X0) ran the stages by hand in a scratch folder on a copy of W1's
database, which led to the fixes below. X1 and X2 are the stages run by make. On X1
and X2 the sign-off command ran with ``--record`` over the checks that give the
recorded figures (frozen among them), and in separate runs over every other check of
the base; the project's checks ran on both (``make v21-check``, layout checks,
four-state).

The fix
-------

Both revisions take the same 23 spares and change the same 46 nets. The stage's report
(``build/v21/base/1_fix.rpt``):

.. code-block:: text

   gate err_or     and2  spare_68_and2    at   47.628  175.905
   gate err_any    nand2 spare_68_nand2   at   46.980  175.905
   gate stay01     ao22  spare_66_ao22    at   10.557  175.905
   gate stay2      ao22  spare_68_ao22    at   48.357  175.905
   gate stays      or2   spare_68_or2     at   47.952  175.905
   gate first      inv   spare_68_inv1    at   46.710  175.905
   gate load       and2  spare_67_and2    at   29.268  173.475
   gate keep       and2  spare_69_and2    at   68.148  175.905
   gate hold       or2   spare_69_or2     at   68.472  175.905
   gate code0      xor2  spare_68_xor2    at   48.924  175.905
   gate last_axi_n nor2  spare_68_nor2    at   47.304  175.905
   gate code1      nor2  spare_69_nor2    at   67.824  175.905
   gate kind0      flop  spare_68_flop    at   50.301  175.905
   gate kind1      flop  spare_67_flop    at   31.941  173.475
   gate value0     inv   spare_69_inv1    at   67.230  175.905
   gate value1     inv   spare_67_inv1    at   28.350  173.475
   gate next0      ao22  spare_69_ao22    at   68.877  175.905
   gate next1      ao22  spare_67_ao22    at   29.997  173.475
   gate wave_n     inv   spare_68_inv0    at   46.494  175.905
   gate read14     nor2  spare_66_nor2    at    9.504  175.905
   gate read15     nor2  spare_67_nor2    at   28.944  173.475
   gate out14      xor2  spare_66_xor2    at   11.124  175.905
   gate out15      xor2  spare_67_xor2    at   30.564  173.475
   passed over for wires above M4: 40 free spares
   cells used 23, added 0, removed 0, resized 0, moved 0
   nets changed 46, new 21
   estimated wire 804.7 um, longest new connection 41.8 um (eco21_load)

The routing session held 64,896 nets as special wiring (1,483,664 shapes) and routed
the 46 nets in 9 s with no violation; the whole database then had none, and no
antenna fault. Against W1, the shapes that changed, all on those 46 nets:

========= ======= ========
layer     added   removed
========= ======= ========
M2        195     145
M3        231     78
M4        97      18
VIA12     98      79
VIA23     223     83
VIA34     174     29
========= ======= ========

M1, VIA45 and every layer and via above, the cells, fill, decap and the supply wiring
are the same as in W1 (``make v21-check``, mask check) and the frozen check of the
sign-off command passed 12 of 12 items (base layers, placement, clock tree, ports, pins,
pin order, outline, M5 to M9). X2 against W2 gives the same table.

Figures
-------

Slacks are the sign-off command's worst over both modes and every corner.

====================== =============== =============== =============== ===============
figure                 W1 (2.0 base)   X1 (2.1 base)   W2 (2.0 ECO)    X2 (2.1 ECO)
====================== =============== =============== =============== ===============
setup, worst           +38.9 ps        +38.9 ps        +38.9 ps        +38.9 ps
hold, worst (FF)       +5.8 ps         +5.8 ps         +5.8 ps         +5.8 ps
placed cells           63,103          63,103          63,103          63,103
cell area              11,287 um2      11,287 um2      11,287 um2      11,287 um2
wire length            796,692 um      797,428 um      828,230 um      828,967 um
routing violations     0               0               0               0
power (TT, workload)   91.60 mW        91.60 mW        91.62 mW        91.62 mW
IR drop VDD / VSS      0.74% / 0.75%   0.74% / 0.75%   0.74% / 0.75%   0.74% / 0.75%
synthesized cells      51,528          51,552          the base's      the base's
spares in use          0               23              0               23
====================== =============== =============== =============== ===============

The worst setup and hold paths are those of 2.0, away from the fix. The fix's own
paths (X1, SS for setup, FF for hold):

======================================================== ======= =====================
path                                                     slack   note
======================================================== ======= =====================
core reset copy to a KIND flop, through ``load``, the    197.0   the longest new path
AXI select's AND3, ``code0`` and ``next0``
``err_write`` decode to a KIND flop, through ``stay2``,  237.8
``stays``, ``first``, ``load``, the AND3 and ``next0``
into ``err_wave`` (core reset copy)                      253.2
hold, KIND flop to ``rsp_data[15]`` (gated ``rsp_clk``)  38.1
hold, KIND flop's own loop                               40.9
======================================================== ======= =====================

On the longest path the spare gates take 26 to 68 ps each with their wires. ``load``,
an AND2 driving 13.2 fF over about 42 um to nine pins, takes 67.2 ps, inside the
specification's estimate of 60 to 70 ps for a one-gate fix with 40 um of wire; the
AND3 it drives then takes 101.6 ps on the slower edge it receives.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit 48394f2 with an
empty build folder and 8 threads. It synthesized both patched copies, laid out the 2.0
base and ECO revision, whose final DEF, netlists and SPEF came out byte-identical to
those of W1 and W2, and made the 2.1 fix on each, byte-identical to X1 and X2. Then:

.. code-block:: text

   SIGNOFF PASS alvine_exp_v21: 30 passed; not applicable: antenna, rebuilt, levels, faults
   base_v21: signoff run pass, layout-checks pass, scan-shift pass, four-state pass, four-state-bench pass, v21-check pass
   SIGNOFF PASS alvine_exp_eco_v21: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_v21: signoff run pass, layout-checks pass, scan-shift pass, four-state pass, eco-check pass, v21-check pass

``make handoff`` on the same checkout then wrote both 2.1 revisions' views. The pin checks passed (1,618
pins each), the pin order files are byte-identical to 2.0's, and the spare lists name
the 857 free spares. The run took 2 h 18 min beside a CI run. Against the 2.1 base, the
ECO revision's count is that of 2.0 (0 added, 4 moved, 155 resized, none displaced) and
its tree is the base's.

A clean checkout of commit a54f6d7 rebuilt releases 1.0, 1.1 and 2.0 with ``make
signoff-layouts`` and ``make handoff`` for each ``RELEASE``. Every final DEF, netlist,
power netlist and SPEF, the base timing reports and every hand-off view equal those of
the earlier rebuild (commit d5cb169) and of the 2.0 release run byte for byte, the GDS
apart from its header dates. The commits after a54f6d7 change no input of a layout.

What failed on the way
----------------------

* The first pass of the fix stage chose group 66's spare flop, whose scan net runs on
  M5, and stopped on its own check that every net it routes again lies below M5. The
  stage now passes over any spare whose tie net or scan net reaches above M4; 40 of the
  80 spare flops are passed over for that, group 66's and 69's among them.
* Choosing each spare greedily, in the list's order, put ``stay01`` and ``stay2`` at
  opposite ends of the four groups, with a connection of 59 um between them. An
  annealed search from a fixed seed over moves and swaps of same-kind spares shortened
  the longest connection to 41.8 um (``load``).
* The router on the whole database would have moved neighbours and clock trunks. The
  routing session holds every other net as special wiring with its exact shapes and
  routes only the fix's nets, which took 9 s; its output has only those nets, and
  their wiring is spliced into the fix's DEF.
* The sign-off command's frozen check counts a via from M1 to M2 under layer M1, so
  holding M1 there failed with 43 changes, every one a via at a pin that the fix joins.
  M1 left the configurations' held layers, and the project's mask check holds the M1
  shapes: each of the 177 vias from M1 to M2 that the fix adds or removes lies inside the
  M1 of a pin on its net. A trial with one via from M4 to M5 added to a 2.0 net showed
  that the command counts a via under both its layers, so M5 holds the vias from M4 up.
  Cut-layer names (V4 to V8) had been listed at first and passed with 0 changes; they
  hold no wiring in the command's terms and were removed.
* The crossing check found 56 new crossings: the fix reads the request holding register
  (``hclk``) into the ``err_wave`` and KIND flops. They are the holding register's
  qualified crossing, now listed for the new ends (review row 50).
* The project's own equivalence run (``make v21-equiv``) did not pair the spare flops
  with ``err_kind``, whose names differ, and ended undecided after 60 s (no relation between the registers). With the resets
  named it used its whole budget (2,659 s) and was still undecided. The sign-off
  command's equivalence, which pairs registers by function, passed on both revisions;
  ``make v21-equiv`` stays as a listed weakness.
* The bench may have twelve runs, and a thirteenth line for err_first failed the design
  check. The bench takes a list of tests, and release 2.1's runs list it as
  ``illegal,err_first``.
* The four-state rules ran the frozen four-state bench whatever the release. They now
  take the bench and its run list from make, and release 2.1's checks run the patched
  copy.
