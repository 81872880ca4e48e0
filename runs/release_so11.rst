Release 1.3, whole run with the power goal open (SO11)
======================================================

SO11 is ``make signoff SIGNOFF_FLAGS="-j 6 --record"`` on a clean clone of
commit f7a6906, with an empty build folder. It is the first whole run since
the pending power row carries the command's key (record *Release 1.3
(SO10)*), and the first after the runs of the record *Power below release
1.2's (W1 to W15)*, whose settings stay at SO10's values. It ran from 05:50
to 06:49 UTC.

It rebuilt the design from synthesis to GDS at 8 threads. The flow's
reports matched SO10's (tree stage +16.8 ps setup; global route +18.8 ps,
+6.0 ps hold; routed +24.4 ps, +3.0 ps, no router marker), and the routed
database and DEF are byte for byte SO10's. Every own check passed and each
damaged input was refused (``own-checks: 29 passed``). The sign-off command
then gave:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  lock         3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  goals        7 of 8 items passed, 0 s
           fail power_mw: 112.97 (at most 111.98) [open: 112.97 mW on release 1.3's layout (run SO10) ...]
   PASS  faults       3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cervera_me (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

(the lines of the other 15 passing groups are left out here). Of its 100
figures only the RTL simulation time differs from SO10's (6.38 s against
6.43 s), so ``runs/signoff.csv`` is unchanged. Release 1.3 meets every
limit of the block and every target of its own but power, which is open
after three other attempts (record *Power below release 1.2's*), and the
clock wire below M6, whose limit of zero stays open by the issue's terms.
It is not signed off.

Runs on release 1.3 after SO11
------------------------------

The review draws of the mutants with other seeds (``signoff run
signoff/cervera_me.toml --only lock,design,bench,mutants --seed N -j 2``, in
the working copy at f7a6906, whose RTL and testbench are SO11's):

======  ====  ======================  ===================================
Run     Seed  Caught, all / control   Survivors
======  ====  ======================  ===================================
MS6     2     28/30, 18/20            5, 16, 94, 103
MS7     3     28/30, 15/20            2, 9, 90, 92, 94, 97, 107
MS8     4     26/30 (bar 26), 17/20   6, 14, 17, 28, 93, 95, 99
======  ====  ======================  ===================================

Release 1.2's testbench with ECO 1 drew 28/30 and 18/20 at seed 2 (MS2),
27/30 and 14/20 at seed 3 (MS3) and 26/30 and 17/20 at seed 4 (MS5). Every
survivor above is of a kind that the README lists: the block queue's room
at three entries (5, 94 at seed 2), the fill port's loaded flag (97 at
seed 3, 99 at seed 4), ``sum_valid_q`` held high (93), the rate table's
reset value (90, 6, 28), the lost resets of ``read_valid1_q`` and
``average_valid_q`` (103, 94 at seed 3), ``data_valid_q`` reset to 1 (2),
and the window RAMs' and the SAD store's clock gates and read enables in
reset (16, 9, 92, 107, 14, 17, 95). The testbench is locked for this
release, so none gets a test here.

DRC on further windows of SO11's GDS (``signoff run
signoff/cervera_me.toml --only drc --seed N -j 2`` in SO11's clone, each
with its own ``--out``):

======  ====  =====================================================
Run     Seed  Result
======  ====  =====================================================
DR8     2     PASS, 50 windows, nothing outside the stock rules
DR9     3     PASS, 50 windows
DR10    4     PASS, 50 windows
DR11    5     PASS, 50 windows
======  ====  =====================================================

The command does not say which windows a seed draws, so these runs may
overlap each other and SO11's 50; we did not count the distinct windows.

Release bars (SR4)
------------------

SR4 ran ``signoff run signoff/cervera_me.toml --release -j 8`` on SO11's
build, with its own ``--out``, after SO11 had ended. It took 31 minutes.
At the release bars an item on the pending list fails rather than stays
open, so the power goal failed the run:

.. code-block:: text

   FAIL  goals        7 of 8 items passed
           fail power_mw: 112.97 (at most 111.98) [open: ...]
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL cervera_me (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

Every other group passed, the record among them: each of the 19 recorded
figures lay within its bar of ``runs/signoff.csv``. At a release the
mutants and coverage count the design's own bench alone, which reached 28
of 30 and 20 of 20 mutants, and 561 of 561 lines and 178 of 178 branches.

