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

The run of ``cervera_me-eco1`` had passed every check that it had finished
when this record was written, the frozen check and the goals among them
(``PASS  goals 5 of 5``, ``PASS  mutants 2 of 2`` at 2,452 s), and was in
its fault check, building the planted copies. Its verdict is therefore not
recorded here, and ``runs/signoff.csv`` has no figures of it yet. The
release is not signed off until a run of that configuration gives SIGNOFF
PASS with ``--record``.

Not run in SO8: the release bars (``--release``), and DRC on windows beyond
the 50 that each configuration's run drew.
