Whole sign-off of ECO 1 (SO7)
=============================

SO7 is the first whole run of the sign-off command on ECO 1's layout, run
EC2, with its own configuration ``cervera_me-eco1``, in the working build
(``signoff run signoff/cervera_me_eco1.toml -j 6``, 30 minutes). The
testbench patch was that of the commit before the workload's matched
candidates were made to change results, so the bench, gate-level and
mutant figures of release 1.2 are SO8's.

Every check passed but the record, which had no figures of
``cervera_me-eco1`` to compare yet:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       1 of 1 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for cervera_me-eco1: run once with --record, and commit it
   SIGNOFF FAIL cervera_me-eco1 (not signed off): 31 passed; failed: record; not applicable: antenna, levels

==========================  =============  ====================
Figure                      SO5 (1.1)      SO7 (ECO 1)
==========================  =============  ====================
setup at SS_aged (ps)       +25.0          +25.0
hold at FF (ps)             +6.7           +6.7
IR drop VDD, VSS            1.67%, 1.38%   1.64%, 1.38%
placed cells                67,907         67,912
synthesized cells           49,461         49,256 (patched RTL)
power at TT (mW)            113.0          113.6
mutants, all and control    28/30, 20/20   28/30, 18/20
coverage, lines, branches   100%, 100%     100%, 100%
DRC outside stock rules     0              0 (50 windows)
cells added, nets rerouted                 5, 15
==========================  =============  ====================

The default draw put none of its 50 mutants in the early stop's logic.
Its survivors are 18 and 90 (a window bank's write enable stuck at 1, the
class that also survives in release 1.1's draw), 33 (bit 1 of a constant in
the divider's compare) and 95 (``fill_tlast`` stuck at 0 in the fill port's
``loading_q`` logic). No better test was written for them in this run. The
configuration gained three faults that break the early stop's logic by hand
after SO7 (threshold 512, the minimum without the stop, the sub-pel step
without it), and SO8 runs them.

Figures marked as estimates elsewhere (IR, power) rest on the SRAMs'
typical-only views here too.
