Release 1.0: both revisions signed off
======================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit a8c3a15. It
rebuilt the base revision and its ECO from the RTL, and the layouts came out
bit-identical to runs R9 and E1. The sign-off command ran every check on both
configurations under the release bars, with every figure held to runs/signoff.csv.
The project's checks then ran on each layout:

.. code-block:: text

   SIGNOFF PASS alvine_exp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alvine_exp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff:
   base: signoff run pass, layout-checks pass, scan-shift pass, four-state pass
   eco: signoff run pass, layout-checks pass, scan-shift pass, four-state pass, eco-check pass

``make handoff`` on the same checkout wrote both revisions' views, and the pin order
of each matched its final DEF (``PASS pins base: 1618 pins``, ``PASS pins eco: 1618
pins``). CI (``.ci/run`` from a clean clone with an empty HOME) passed on the same
commit in 12 min 47 s.

At a release the main testbench alone must meet the bars, and it did: 27 of 30 mutants
and 20 of 20 in control logic, with 99.8% of lines and branches covered. What these runs
estimate or leave out is listed in closure_outline.rst and eco.rst.
