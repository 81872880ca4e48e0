Release 1.1 (SO6)
=================

SO6 is ``make signoff`` in a fresh clone of commit 4a0f726, the release
commit, with an empty build folder and the default flags (``-j 6``, no
``--record``), so the record group held the run's figures to
runs/signoff.csv as SO5 wrote it. The clone stood beside the locked limits,
so the lock group compared them too. It took 2,448 s. The final DEF is byte
for byte that of SO5 and run D16.

.. code-block:: text

   model_check: PASS
   own-checks: 22 passed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        36 of 36 items passed, 354 s
   PASS  clocks       16 of 16 items passed, 738 s
   PASS  ir           2 of 2 items passed, 1020 s
   PASS  drc          3 of 3 items passed, 1127 s
   PASS  mutants      2 of 2 items passed, 1284 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cervera_me: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal SO5's: setup +25.0 ps at SS_aged, hold +6.7 ps at FF, drop
1.67% on VDD and 1.38% on VSS (estimates), no DRC marker outside the stock
rules on 50 of 247 windows, 28 of 30 and 20 of 20 mutants, full line and
branch coverage. The clock-layer check printed the one open item again,
26.99 um of planar clock wire below M6 at the pins, listed in
``signoff/pending``. The top-level route trial and its damaged abstracts,
and the model check at all three corners, passed among the own checks.

Not run in SO6: the release bars (``--release``), and DRC on further windows
beyond those of SO5, DR6 and DR7.
