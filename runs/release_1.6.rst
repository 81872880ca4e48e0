Release 1.6 (SO15, LF2, LF3)
============================

These runs sign off both designs of release 1.6 on the layouts of the
reset mend, RM6 for the 16-lane block and RM4 for the derivative (record
*Layouts of the reset mend (RM1 to RM6)*). Each ran in a clean clone
beside the working copy, with an empty build folder, so that the sign-off
command's lock check compared the limits files. The two runs went side by
side, 8 sign-off jobs each on the 15 cores.

SO15: the 16-lane block
-----------------------

``make THREADS=8 signoff SIGNOFF_FLAGS="-j 8 --record"`` on a clean clone
of commit 26db7e2. The flow rebuilt RM6 byte for byte
(``build/pnr/12_final.odb`` md5 0f166cc5), all 41 own checks passed with
their damaged inputs refused, and the sign-off command gave:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 828 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cervera_me: 30 passed; not applicable: frozen, antenna, levels, record

==============================  ===============  ===============
Figure                          SO14 (1.5)       SO15 (1.6)
==============================  ===============  ===============
setup, SS_aged                  +28.4 ps         +28.8 ps
hold, FF                        +5.5 ps          +4.2 ps
clock skew                      20.3 ps          23.8 ps
port skew                       11.4 ps          11.1 ps
power in the workload, TT       109.90 mW        110.05 mW
cell area                       9,058.1 um2      9,061.0 um2
synthesized cells               49,339           49,598
IR drop VDD, VSS                1.63%, 1.38%     1.63%, 1.38%
mutants, all and control        29/30, 20/20     28/30, 20/20
lines, branches                 100%, 100%       100% of 560, 100% of 177
==============================  ===============  ===============

The default draw's survivors are mutant 18 (a window bank's write enable
stuck at 1) and mutant 31 (bit 0 of list 1's vertical interpolation
inverted), of the kinds argued on the verification page. In SO14 the
command's own proof had decided the second kind equivalent. DRC ran on 50
of the die's 247 windows, as in every earlier run.

One own check passed without deciding anything. ``equiv-bad`` at 26db7e2
turned the first AND gate of the synthesized netlist into an OR, and the
equivalence tool ended after its 1800 s budget with no answer (exit 2),
which the target took as a refusal. Commit f68a2fc damages ``fill_tready``'s
gate instead and takes only exit 1. EB1 and EB2 ran that target on the
16-lane and eight-lane netlists of the release layouts. In each the
equivalence tool named ``fill_tready``'s gate as the point that differs and
ended with its not-equivalent verdict (exit 1), in about four minutes. The
tools page quotes its lines (``tools/README.rst``).

LF2: the derivative
-------------------

A first chain for the derivative ran in the same clone of 26db7e2 beside
SO15 and stopped in its own checks: both chains ran ``proof-sad-enable``
in the one ``build/proof`` folder, and the derivative's cover run lost its
files (ERROR, no DONE line). Commit 85539b6 gives each design's proofs and
damaged inputs a folder under its own build folder, and the derivative ran
again in a clean clone of that commit. The flow rebuilt RM4 byte for byte
(md5 486420ef), and its own checks passed up to
``hold-insertion-check-bad``, which failed: the damaged DEF renamed
buffers in COMPONENTS and NETS but not in the fence's GROUPS section, so
the DEF did not read. Commit 62bf125 renames them there too. The clone was
brought to 62bf125, which changes no design or flow file, the remaining own
checks ran with ``make DESIGN=cervera_me_l8 THREADS=6`` (the two layout
checks with damaged inputs, ``equiv-final``, the new ``equiv-bad``,
``equiv-fold-bad``, the model check and the top route with their damaged
inputs, the hand-off views and the GDS), and then ``signoff run
signoff/cervera_me_l8.toml -j 8 --record``, which is the command that
``make signoff`` runs after them.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3428 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cervera_me_l8: 30 passed; not applicable: frozen, antenna, levels, record

==============================  ===============  ===============
Figure                          LF1 (L17)        LF2 (RM4)
==============================  ===============  ===============
setup, SS_aged                  +28.6 ps         +31.0 ps
hold, FF                        +6.7 ps          +5.8 ps
clock skew                      21.0 ps          21.2 ps
port skew                       12.5 ps          14.2 ps
power in the workload, TT       100.46 mW        100.42 mW
IR drop VDD, VSS                1.66%            1.64%, 1.66%
mutants, all and control        30/30, 20/20     30/30, 20/20
lines, branches                 100%, 100%       100% of 577, 100% of 185
record                          error (no row)   written
==============================  ===============  ===============

DRC ran on 44 of the die's 216 windows. LF1's figures are from its record
*Eight-lane whole sign-off run on L17 (LF1)*.

CI25
----

``.ci/run`` with HOME unset on a clean clone of commit 979aa82, whose
design, flow and check files are those of LF2, passed all 37 steps in 45
minutes, with LF2 running beside it for the first 25, and rebuilt RM6 and
RM4 byte for byte (md5 0f166cc5 and 486420ef):

.. code-block:: text

   ci-cervera_me: 19 passed
   ci-cervera_me_l8: 18 passed
   ci: 37 passed, 0 failed

LF3: the derivative in one run
------------------------------

LF2's own checks ran in parts across two commits, so the derivative had no
single ``make signoff`` run. LF3 is that run: ``make DESIGN=cervera_me_l8
THREADS=6 signoff SIGNOFF_FLAGS="-j 10 --record"`` on a clean clone of
commit 5705f86 in ``/work/lf3``, with no build folder, alone on the
machine, from 16:45 to 18:11 (86 minutes). Commit 5705f86 differs from
62bf125 only in documents and ``runs/signoff.csv``, so its design, flow and
check files are LF2's.

The flow built the aged views and rebuilt RM4 byte for byte
(``build/l8/pnr/12_final.odb`` md5 486420ef). All 39 own checks passed,
each with its damaged input refused (``own-checks: 39 passed``; the
derivative has no footprint check). The rebuilt hand-off LEF and the three
Liberty models equal the committed ones (``cmp``, and the command's
``rebuilt`` group). The sign-off command passed its 30 groups; some of
its lines and its verdict:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  gatesim      24 of 24 items passed, 1960 s
   PASS  drc          3 of 3 items passed, 1967 s
   PASS  mutants      2 of 2 items passed, 2019 s
   PASS  ir           2 of 2 items passed, 2022 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 759 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cervera_me_l8: 30 passed; not applicable: frozen, antenna, levels, record

These figures equal LF2's: setup +31.0 ps at SS_aged, hold +5.8 ps at FF,
clock skew 21.2 ps, port skew 14.2 ps, 100.42 mW in the workload at TT, IR
drop 1.64% (VDD) and 1.66% (VSS), mutants 30 of 30 and 20 of 20, lines 577
of 577 and branches 185 of 185. The 17 recorded figures were written equal
to LF2's, so ``runs/signoff.csv`` is unchanged. DRC ran on 44 of the die's
216 windows.

Not run
-------

The release bars (``signoff run --release``) were not run on either build
in this release, for lack of time.
