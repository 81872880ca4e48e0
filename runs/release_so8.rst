Release 1.2 (SO8)
=================

SO8 is ``make -j 2 signoff SIGNOFF_FLAGS="-j 6 --record"`` in a fresh clone
of commit da1a518, with an empty build folder, beside the locked files. It
rebuilt release 1.1's layout from the frozen scripts, held its DEF to D16's,
ran the ECO stage on it, wrote both sets of hand-off views, ran every own
check with its damaged input on both layouts, and then the sign-off command
on both configurations side by side, each with ``--record``. The own checks
took 23 minutes, and the release's sign-off run 31 minutes after them.

.. code-block:: text

   own-checks: 24 passed
   eco-own-checks: 19 passed
   PASS  lock         3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS cervera_me: 29 passed; not applicable: frozen, antenna, levels, faults, record

Release 1.1's configuration gave the figures of SO5 and SO6: setup
+25.0 ps at SS_aged, hold +6.7 ps at FF, drop 1.67% on VDD and 1.38% on VSS
(estimates), 28 of 30 and 20 of 20 mutants, full coverage. Its recorded
figures did not change, so ``runs/signoff.csv`` kept its rows.

The run of ``cervera_me-eco1`` ended after the rest, 75 minutes from the
start, and passed 31 checks. The frozen check kept ports, pins, pin order,
outline, placement and clock tree with no ``except`` entry, and the goals
held the ECO's 5 added cells and 15 rerouted nets. Each of the four planted
faults failed the workload:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       4 of 4 items passed
   released_search_engine     BENCH FAIL: core cycle 1860: candidate 0 mismatch
   stop_threshold_512         BENCH FAIL: core cycle 2436: candidate 9 mismatch
   stop_without_subpel_gate   BENCH FAIL: core cycle 1860: candidate 0 mismatch
   stop_without_centre_force  BENCH FAIL: core cycle 9530: candidate 92 mismatch
   SIGNOFF PASS cervera_me-eco1: 31 passed; not applicable: antenna, levels, record

Its figures equal SO7's apart from the power estimate (112.0 mW against
113.6 mW) and the drop on VDD (1.63% against 1.64%). Mutants were 28 of 30
and 18 of 20, with survivors 18 and 90 (a window bank's write enable stuck
at 1), 30 (a constant bit of the vertical interpolation's rounding) and 95
(``fill_tlast`` stuck at 0 in the first-beat branch of ``loading_q``).
``--record`` wrote its 17 figures to ``runs/signoff.csv`` beside release
1.1's.

Release bars (SR2)
------------------

SR2 ran ``signoff run signoff/cervera_me_eco1.toml --release -j 6`` on
SO8's build of da1a518, with its own ``--out``, after SO8 had ended. It
took 42 minutes and gave SIGNOFF PASS with 32 checks, the record of SO8's
figures among them. At a release the mutants and coverage count the design's
own bench alone, without the ECO's early-stop run, and still reach the bars:

.. code-block:: text

   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS cervera_me-eco1: 32 passed; not applicable: antenna, levels

Release 1.1's configuration was not run with ``--release`` on this build,
since its files and figures are those of SO6. DRC saw no windows beyond
the 50 that each run drew.
