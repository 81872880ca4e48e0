Release 1.2 (SO9)
=================

SO9 is ``make -j 2 signoff SIGNOFF_FLAGS="-j 6"`` in a fresh clone of
commit 2be528a, with an empty build folder, beside the locked files. Since
SO8 only the ECO's testbench patch, its design file and its configuration
had changed: the testbench gained the cases for the survivors of SO8, and
the early stop's directed cases moved from an extra bench into the bench
run ``+test=config +seed=4 +then=early_stop +then_seed=13``. The run was
made without ``--record``, so that the record check compares both
configurations' figures with the rows that SO8 wrote. It took 95 minutes.

.. code-block:: text

   own-checks: 24 passed
   eco-own-checks: 19 passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS cervera_me: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  frozen       6 of 6 items passed
   PASS  goals        5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS cervera_me-eco1: 32 passed; not applicable: antenna, levels

Gate simulation now runs the early stop's directed cases on the ECO's
synthesized and routed netlists, from three random starts and from all
ones. The faults were caught as follows:

.. code-block:: text

   released_search_engine     test=workload,seed=1: core cycle 2436: candidate 9 mismatch
   stop_threshold_512         test=workload,seed=1: core cycle 2500: candidate 10 mismatch
   stop_without_subpel_gate   test=workload,seed=1: core cycle 2436: candidate 9 mismatch
   stop_without_centre_force  test=config,seed=4,then=early_stop,then_seed=13: core cycle 6609: candidate 46 mismatch

The workload catches three of them at other candidates than in SO8,
because the model's self-test no longer draws random numbers, so the
workload's stimulus starts from another point of its sequence.

=================================  ==============  ==============
Figure (cervera_me-eco1)           SO8             SO9
=================================  ==============  ==============
setup at SS_aged, hold at FF (ps)  +25.0, +6.7     +25.0, +6.7
mutants, all and control           28/30, 18/20    28/30, 20/20
survivors                          18, 30, 90, 95  18, 30
lines, branches                    100%, 100%      100%, 100%
RTL simulation of the 12 runs (s)                  4.3
drop on VDD, VSS (estimate)        1.63%, 1.38%    1.63%, 1.38%
power at TT (mW, estimate)         112.0           111.6
=================================  ==============  ==============

Release bars (SR3)
------------------

SR3 ran ``signoff run signoff/cervera_me_eco1.toml --release -j 8`` on
SO9's build, with its own ``--out``, after SO9 had ended. It took 50
minutes and gave SIGNOFF PASS with 32 checks. At a release the mutants and
coverage count the design's own bench alone, which now holds the early
stop's cases, and reached 28 of 30 and 20 of 20 and full coverage.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS cervera_me-eco1: 32 passed; not applicable: antenna, levels

Release 1.1's configuration gave the figures of SO5 and SO8, and its record
compared 19 of 19. Not run in SO9: DRC beyond the 50 windows that each run
drew.
