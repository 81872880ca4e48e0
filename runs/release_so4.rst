Release 1.0 (SO4)
=================

SO4 is ``make signoff`` in a fresh clone of commit 856c291, the release
commit, with ``build/`` linked to an empty folder and the
default flags (``-j 6``, no ``--record``), so the record group held the
run's figures to runs/signoff.csv as SO3 wrote it. It took 2,510 s, 18
minutes to the sign-off command and 24 minutes in it. The final DEF is byte
for byte that of SO3 and run D14.

.. code-block:: text

   model_check: PASS
   own-checks: 19 passed
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        36 of 36 items passed, 402 s
   PASS  ir           2 of 2 items passed, 1107 s
   PASS  clocks       16 of 16 items passed, 1153 s
   PASS  drc          3 of 3 items passed, 1317 s
   PASS  mutants      2 of 2 items passed, 1421 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cervera_me: 30 passed; not applicable: frozen, antenna, levels, faults
   make signoff exit 0 after 2510 s

The figures equal SO3's: setup +33.8 ps at SS_aged, hold +7.4 ps at FF, drop
1.67% on VDD and 1.38% on VSS (estimates), no DRC marker outside the stock
rules on 50 of 247 windows, 28 of 30 and 20 of 20 mutants, full line and
branch coverage. The clock-layer check printed the one open item again, 18.09
um of planar clock wire below M6 at the pins, listed in ``signoff/pending``.

Not run in SO4: the release bars (run SR1 on SO3's build, which has the same
layout), a top routed to the LEF abstract and the TT model against flat
timing.
