W0 to W2: release 2.0, spare cells and decap
============================================

Release 2.0 lays both revisions out again from release 1.1's logic, the frozen RTL with
``eco/axi_valids/rtl.patch``, which make already synthesizes as ``build/v11/synth``.
``RELEASE=2.0``, now the default, runs the flow in ``build/v20/base`` with two stages
more: ``flow/spares.tcl`` between the scan swap and placement, and ``flow/decap.tcl``
between global and detailed routing. The I/O ECO stage then makes the ECO revision
from that base in ``build/v20/eco``. The specification's section Spare cells and
decoupling derives the groups, their pitch and the decap amount.

.. image:: alvine_exp_v20_spares.png
   :width: 480
   :alt: spare groups and decap of run W1 before routing

The picture is the base of run W1 after the decap stage: decap in yellow, the spare
groups in green on their grid, clear of the macros and the ring channels.

What ran
--------

=== ========================================================= =========================
run layout                                                    commit
=== ========================================================= =========================
W0  first pass: decap from the west end of each stretch,      d5cb169
    184 pF target
WC  the same netlist and flow without spares and decap        4bb6bce, scratch folder
    (``FLOW_SPARES=0``), as the control
W1  release 2.0 base: decap in the middle of each stretch,    bf8186f and later
    186 pF
W2  release 2.0 I/O ECO revision, from W1                     bf8186f and later
=== ========================================================= =========================

The sign-off command ran on W0 with every check but the bench's three (24 passed,
goals left for want of the bench's figure), on WC with placement, routing, slack and
power, and on W1 and W2 with ``--record`` over the checks that give the recorded
figures. The project's checks ran on W1 and W2: layout checks with the spare and decap
rules, scan shift, four-state with the valids' check, and the ECO's count and tree.
``make v20-equiv`` proved both final netlists equal to the patched RTL.

Figures
-------

Slacks are the sign-off command's worst over both modes and every corner; hold cells
are the layout checks' count.

====================== =============== =============== =============== ===============
figure                 V1 (1.1 base)   WC (control)    W1 (2.0 base)   W2 (2.0 ECO)
====================== =============== =============== =============== ===============
setup, worst           +102.9 ps       +16.2 ps        +38.9 ps        +38.9 ps
hold, worst (FF)       +7.6 ps         +5.9 ps         +5.8 ps         +5.8 ps
hold cells             3,685           3,054           4,127           4,127
placed cells           62,552          62,140          63,103          63,103
cell area              11,085 um2      11,065 um2      11,287 um2      11,287 um2
utilization            56.3%           56.3%           56.7%           56.7%
wire length            806,376 um      793,072 um      796,692 um      828,230 um
global route overflow  1               5               1               --
routing violations     0               0               0               0
power (TT, workload)   90.8 mW         91.06 mW        91.60 mW        91.62 mW
spares                 --              --              80 groups, 880  as W1
decap                  --              --              186.0 pF,       as W1
                                                       11,487 um2
====================== =============== =============== =============== ===============

What the spares and decap cost. V1 is release 1.1's base, which is release 1.0's layout
with four cells added, so it does not compare like with like: the patched RTL
synthesizes to another netlist (51,540 cells against 51,395 for the frozen RTL), and a
new layout of it lands elsewhere. WC is that comparison: the same netlist and flow
without the new stages. Against WC the spares and decap added 963 placed cells (880
spares and 83 more repair and hold cells), 222 um2 of cell area and 0.44 points of
utilization, 3,620 um of wire (0.5%), and 0.54 mW of power, of which 0.18 mW is the
clock power of the 80 spare flops and their leaves. Setup came out 22.7 ps better and
hold 0.1 ps worse, within the spread between runs of the same flow: WC itself lies
87 ps under V1 without any new cell. The hold cell count rose by 1,073, nearly all at
the register-file inputs (2,880 against 1,520), where the count follows the tree's
leaves from run to run (see the specification, Clocking and scan). The decap's
leakage by the kit's models is 0.8 uW, which sign-off's power leaves out because the
kit's Liberty has no decap cell. The decap changed nothing the router saw: W0, with
its decap at the west end of each stretch, and W1 have the same slack, power and wire
length to the micron.

Every one of the 880 spare cells has the same master, place and orientation in the
final DEF as where the spare stage put it. The sign-off command took neither the
spares nor the decap for a fault: on W0 its structure, equivalence, RTL, crossing, DRC
and LVS checks passed with no entry for them.

The I/O ECO on the 2.0 base added no cell, moved 4 and resized 155 in place (4 of the
1,893 that 3% of the base's 63,115 instances without fill, taps and decap allows; the
sign-off command's count is 0.006%). It displaced no decap, since the decap now leaves
room at both ends of each stretch; on W0, with the room at one end, it moved 8. Its
worst setup path is the base's, inside the block; the AXI4 nets' 75 to 180 um of new
wire add 31,500 um to the wire length.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit 3e20c97 with
an empty build folder, 8 threads, in 1 h 48 min. It synthesized the patched RTL,
rebuilt W1 and W2 byte-identical (DEF, netlists, SPEF; the GDS apart from its dates),
and ran every check of both configurations under the release bars, every figure held
to runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS alvine_exp_v20: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alvine_exp_eco_v20: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff, release 2.0:
   base_v20: signoff run pass, layout-checks pass, scan-shift pass, four-state pass, four-state-bench pass
   eco_v20: signoff run pass, layout-checks pass, scan-shift pass, four-state pass, eco-check pass

Lines of the base's report: static drop ``0.73743 % (at most 2), 5.16 mV at
u_coalesce/u_burst_ram1.u_sram`` on VDD and ``0.74714 %`` on VSS; the DRC deck ran on 107
of the die's 532 windows with no violation outside the rules that stock blocks break;
mutants 27 of 30 and 20 of 20 in control logic; lines 99.8% and branches 99.8%. The
ECO revision's port skew is 22.5 ps and the sign-off command's change count 0.006%.
``make handoff`` on the same checkout wrote both 2.0 revisions' views; the pin checks
passed (``PASS pins base: 1618 pins``, ``PASS pins eco: 1618 pins``), each pin order file
is byte-identical to release 1.1's, and each spare list names 880 cells.

What failed on the way
----------------------

* The first 2.0 base was built from release 1.0's netlist. A make call without the 2.0
  settings rebuilt the folder from the default netlist, and the sign-off command's
  equivalence check found ``axi_awvalid`` and ``axi_wvalid`` different from the patched
  netlist (2 of 918 outputs). ``RELEASE=2.0`` now sets the netlist, the RTL copy and the
  folders in the Makefile itself, so every call agrees.
* OpenROAD's ``remove_fillers`` takes decap out too, since both are spacers to the
  database (seen in a trial session). The ECO stage now removes filler cells only.
* The spare spread check failed at 30 um on both revisions: 53.8 um in the middle of
  ring channel 2, which the groups keep out of. The checks now hold the channels to
  55 um, and the specification gives the channel registers' slack (237 ps at SS).
* The decap placement check failed on the ECO revision: an ECO buffer filled the room
  beside a decap cell. The room is there for such cells, so the share bound applies to
  the base.
* The plan's review showed the decap short of its need (184.3 pF against 185.5 pF) and
  the free quarter at one end of each stretch. The target is now 186 pF, reached by the
  least even share, and the decap stands in the middle of each stretch (W1).
* The spare stage stopped three times while it was written (the scan enable nets are
  held, a placement status name, a placement check on unplaced cells), and the decap
  stage once (a variable outside its proc).

Unchecked or estimated
----------------------

* The decap amount rests on the workload's power of run V1 and a 150 ps window, and
  leaves the cells' own capacitance out; no dynamic drop analysis was run.
* The decap capacitances are the kit's extracted cells at TT (a quarter of them wiring
  capacitance at a fixed extraction corner); at SS they are 13% lower.
* No metal-only fix was made on the 2.0 databases, so the use of a spare is argued in
  the specification, not shown. A fix's count of rewired spares is left to its stage.
* The hclk domain has no spare flop.

Releases 1.0 and 1.1
--------------------

A clean checkout of d5cb169, with the 2.0 stages in the flow, rebuilt release 1.0 and
release 1.1 (``make signoff-layouts RELEASE=1.1``, then ``make handoff RELEASE=1.0`` and
``RELEASE=1.1``). The synthesized netlists, every final DEF, netlist, power netlist and
SPEF, the timing reports of the base and the hand-off views of all four revisions were
byte-identical to those of the release runs, and the GDS identical apart from the
dates in its headers. Later commits change only 2.0's stages, the checks and the
documents.
