Runs
====

Each row is a run of the flow that decided something. Slacks are at the slow corner
(SS, 5% derates, 30/75/8 ps uncertainties), with ideal clocks before the tree and
parasitics estimated from placement. A record of each run stands beside this table.

===== ========= ============= ============== ============ ========= ========= ========= ===================== ==============================
run   commit    stage         WNS clk (ps)   TNS clk (ps) hold (ps) overflow  DRC       cell area (um2)       decision
===== ========= ============= ============== ============ ========= ========= ========= ===================== ==============================
S1    1b5607d   synthesis     --             --           --        --        --        7,559 (45,849 cells)  ``PACK_LANES`` = 16
P1    e576b96   placement     -13.9          -13.9        met       --        --        9,595                 scan enable timed at shift
P2    77e5322   placement     -127.2         -404.6       met       --        --        10,020                ring channel read registers
P3    7c687be   placement     +27.0 (met)    0            met       --        --        10,072                trial netlist placed
R1    b02e540*  GDS           +51.4 (met)    0            +6.9 FF   3         0         10,117                first full pass
P4    d82aed8   placement     -59.6          -141.0       met       --        --        10,001                packer stage 2 is next
R2    d82aed8*  GDS           +81.3 (met)    0            +5.5 FF   3         0         --                    committed design routed
P5    0adf6c1   placement     -35.1          -119.9       met       --        --        --                    packer lane rebalanced
R3    0adf6c1   GDS           +39.3 signoff  0            +3.9 FF   2         deck pass 11,033                register slave next
R4    5ef625a   GDS           +89.0 signoff  0            +5.0 FF   5         deck pass 10,951                pass bus address reset
P6    7c3cc12   placement     +2.4 (met)     0            met       --        --        10,495                placed bar met
R5    7c3cc12   GDS           +79.2 signoff  0            +6.5 FF   5         deck pass 11,246                SIGNOFF PASS, RTL freeze
R6    657a0c2   GDS           +65.9 signoff  0            +4.8 FF   2         0         11,187                56% outline, pins for the ECO
R7    --        GDS           --             --           --        --        0         11,032                delay cells for hold; 55.9%
R8    7b9a4f0   GDS           +118.2 signoff 0            +5.7 FF   --        0         11,076                equiv fail: chain end
R9    042ce3d   GDS           +102.9 signoff 0            +7.6 FF   1         deck pass 11,085                base signed off at 56.3%
E0    --        ECO on R5     +13.3 signoff  0            +6.5 FF   --        0         --                    ECO stage developed
E1    da0018a   ECO on R9     +74.9 signoff  0            +7.6 FF   --        deck pass 11,085                ECO revision signed off
V0    --        fix on R9     -16.3 stage    -16.3        +7.6 FF   --        --        --                    gates need their own branch
V1    97ecaa1   fix on R9     +102.9 signoff 0            +7.6 FF   --        deck pass 11,085                release 1.1, base revision
V2    97ecaa1   fix on E1     +73.9 signoff  0            +7.6 FF   --        deck pass 11,085                release 1.1, ECO revision
W0    d5cb169   GDS           +38.9 signoff  0            +5.8 FF   1         deck pass 11,287                spares and decap pass sign-off
WC    --        GDS           +16.2 signoff  0            +5.9 FF   5         0         11,065                control without spares, decap
W1    bf8186f   GDS           +38.9 signoff  0            +5.8 FF   1         deck pass 11,287                release 2.0, base revision
W2    bf8186f   ECO on W1     +38.9 signoff  0            +5.8 FF   --        deck pass 11,287                release 2.0, ECO revision
X0    --        fix on W1     met (stage)    0            met       --        0         11,287                first trials of the stages
X1    a54f6d7   fix on W1     +38.9 signoff  0            +5.8 FF   --        deck pass 11,287                release 2.1, base revision
X2    a54f6d7   fix on W2     +38.9 signoff  0            +5.8 FF   --        deck pass 11,287                release 2.1, ECO revision
Y0    --        GDS, 909 ps   +42.6 flow     0            +8.1 FF   1         0         --                    2.0 flow meets 909 ps, no RTL change
Y0H   --        GDS, 909 ps   +21.0 flow     0            +5.1 FF   5         0         --                    hold first on the routes
Y0C   --        route, 909 ps +25.9 flow     0            +7.0 FF   --        --        --                    control: setup first, same tree
Y1    924a3c2*  GDS, 909 ps   +53.5 signoff  0            +4.5 FF   5         deck pass 11,271                release 3.0, base revision
Y2    924a3c2*  ECO on Y1     +27.7 signoff  0            +5.6 FF   --        deck pass 11,273                release 3.0, ECO revision
===== ========= ============= ============== ============ ========= ========= ========= ===================== ==============================

R1 ran the flow of commit b02e540 on an older netlist (marked \*), whose coalescer
was not yet committed and which had no ring channel read registers; its DRC figure is
the router's violation count, not the kit's deck, which had not run. The layout kept
as R2's was of an older netlist too, as its record explains. From R3 on, the GDS rows
give the sign-off command's worst setup and hold slack over every corner and both
modes, and "deck pass" its DRC verdict. Hold before the
clock tree is met at the slow corner with ideal clocks.

* synthesis.rst: S1, the first synthesis and the lane count.
* placement.rst: P1 to P3, the first placements and the two fixes they led to.
* layout_first_pass.rst: R1, the first pass through the tree and routing to GDS.
* current.rst: P4 and R2, the committed design placed by CI and routed to GDS.
* signoff_first.rst: P5 to R5, the packer rebalanced, two fixes from sign-off's
  checks, the first complete sign-off and the RTL freeze.
* closure_outline.rst: R6 to R9, the base revision moved to the 56% outline and
  laid out for the ECO.
* eco.rst: E0 and E1, the I/O ECO revision built on the base's final database.
* release_1_0.rst: the release run of both revisions.
* release_1_1.rst: V0 to V2, release 1.1's functional ECO on both revisions and its
  release run.
* release_2_0.rst: W0 to W2 and the control WC, release 2.0's layouts with spare
  groups and decap, what they cost, and its release run.
* release_2_1.rst: X0 to X2, release 2.1's metal-only fix on spare cells in both
  revisions, the masks it changes and its release run.
* release_3_0.rst: Y0 to Y2, release 3.0, the 1.1 GHz grade: release 2.1 timed at 909 ps,
  the spread between runs, the grade's trials and its release run.

``signoff.csv`` holds the figures of both revisions of release 1.0 (rows
``alvine_exp`` and ``alvine_exp_eco``), written by the sign-off command with
``--record`` in runs of the checks that give them (size, bench, placement, routing,
slack, power, constrained, exceptions, goals, and frozen for the ECO) on the layouts of
R9 and E1, rebuilt from a clean checkout of commit 095fa73, and those of release 1.1
(rows ``alvine_exp_v11`` and ``alvine_exp_eco_v11``), recorded in the same way on V1 and
V2 (with frozen for both) and committed in 97ecaa1, and those of release 2.0 (rows
``alvine_exp_v20`` and ``alvine_exp_eco_v20``), recorded on W1 and W2 (with frozen for
the ECO revision against W1), and those of release 2.1 (rows ``alvine_exp_v21`` and
``alvine_exp_eco_v21``), recorded on X1 and X2 (with frozen against W1 and W2), and those of release 3.0 (rows
``alvine_exp_fast`` and ``alvine_exp_fast_eco``), recorded on Y1 and Y2 (with frozen
against X1's outline and pins and against Y1). Later runs, the release runs among them,
are held to them. Y0, Y0H and Y0C ran in scratch folders before the grade's settings were
committed; Y1 and Y2 (marked \*) are the layouts of 924a3c2's flow, rebuilt by the release
run. WC ran in a scratch folder with ``FLOW_SPARES=0`` and X0 in a scratch folder before
the stages were committed, so neither has a commit of its own. V0 ran on a scratch copy of R9's layout and has no commit of
its own. R7 ran the flow only and E0 ran on a
scratch copy of R5's layout, so neither has a commit of its own. The DRC column gives
the router's violations, or the sign-off deck's verdict where it ran.
