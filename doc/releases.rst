Releases
========

Each release of Cervera-ME is one commit of this repository, and release
1.6 one for each design. It builds from that commit with ``make``, and
``make signoff`` rebuilds it from a clean checkout and runs the sign-off
command, which gives SIGNOFF PASS, OPEN or FAIL. The release bars
(``signoff run --release``) take no open item, so an item on the pending
list fails them. The release table of the README gives
the commit, the run and the verdict of each release.

Releases 1.0 and 1.1
--------------------

Release 1.0 (commit 856c291) was the first sign-off on the revised locked
limits, with the hand-off views (record *Release 1.0 (SO4)*). Release 1.1
(commit 4a0f726) put every pin on the kit's track grid, opened a window at
each pin in the LEF abstract, routed a test top to the abstract at two
origins, compared the TT model with flat timing and built the clock trees
from SLVT buffers by name (records *Pins on the kit's track grid (D15,
D16)* and *Release 1.1 (SO6)*). Both passed the sign-off with 30 checks.

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1, the early stop of the bilateral
search, made by a scripted stage on release 1.1's routed layout
(specification, *ECO 1: early stop*). It is rebuilt from commit 2be528a.
There ``make`` rebuilds release 1.1's routed database, holds its DEF to
that of run D16 and runs the ECO stage on it, and ``make -j 2 signoff``
signs off both configurations, ``cervera_me`` and ``cervera_me-eco1``. Run
SO9 passed both, and the release bars on its build (SR3) passed (record
*Release 1.2 (SO9)*).

At release 1.3 the ECO's patches, stage and configuration are retired,
since ``rtl/`` and ``tb/`` hold the patched RTL and testbench, unchanged,
and equal the lock.

Release 1.3
-----------

Release 1.3 has release 1.2's function and footprint in a layout built
again from synthesis. ECO 1 is folded into ``rtl/`` and ``tb/``. The clock
trees are built to the plan (specification, *Clock schedule and tree*),
with six stages to every ``core_clk`` register, gate copies at the leaves
and the banks clocked ahead. Hold is padded at its cause, with 1,160
insertions against release 1.2's 6,642. The outline stays the frozen one,
and the floorplan stage prints beside it the outline that the folded RTL
would give (185.00 by 123.39 um).

The layout and hand-off views are those of commit 1d4990c, run SO10's
(record *Release 1.3 (SO10)*). Run SO11 (record *Release 1.3, whole run
with the power goal open (SO11)*) cloned commit f7a6906, rebuilt the design
from synthesis with an empty build folder, and wrote a routed database byte
for byte SO10's. Every own check passed with its damaged input failing. The
sign-off command passed 29 checks, among them rebuilt, equiv, rtl, gatesim,
slack, clocks, electrical, drc, lvs, ir, mutants and faults, and left the
power goal open (112.97 mW against 111.98 mW), which gives **SIGNOFF
OPEN**. The goal stands in ``tb/pending``, open after three other
attempts (section *Open items*). The release bars on SO11's build (SR4) passed
the other 30 groups, the record among them, and failed the power goal.
Release 1.3 meets every limit of the block and every other target of its
own, but it is not signed off.

Two results are particular to this block. Setup closes under the aged view
with +27.9 ps of slack. Clock wire above the leaf cells runs on M6 and M7,
apart from 22.46 um of jogs on M2 to M5 within 1 um of the pins, in 92
nets. The records *Clock wire below M6 (D11 to D14)*, *Pins on the kit's
track grid (D15, D16)*, *Planned clock tree and hold at its cause (T1 to
T12)* and *Power below release 1.2's (W1 to W15)* give the cause and the
figures of each attempt. The flow's settings for the power runs of the last
record stay at SO10's values.

Release 1.4
-----------

Release 1.4 is release 1.3's design with a testbench that answers the
survivors of release 1.3's review draws. It changes only the testbench, the
interface page and the documents, and its RTL, constraints, flow, layout
and hand-off views are release 1.3's. The testbench checks the write-buffer
term of ``job_ready``, ``res_data`` while ``res_valid`` is low and loads
offered before their window's release, and the subpel run builds its cases
(page *Verification*). Four of the five named survivors are caught, and
seed 4 mutant 93 is not.

Run SO12 (record *Release 1.4, tests for the review draws' survivors
(SO12)*), on a clean clone of commit d2df9fc with an empty build folder,
rebuilt a routed database byte for byte SO11's. All 31 own checks passed
with their damaged inputs failing. The sign-off command passed 29 checks,
bench, coverage, gatesim and mutants among them, with release 1.3's power
goal open, which gives **SIGNOFF OPEN**. Its 17 recorded figures equal
SO11's, so ``runs/signoff.csv`` is unchanged. ``make ci`` on a clean clone
of d2df9fc passed in 18 minutes (15 passed).

After release 1.4
-----------------

``make proof-sad-enable`` adds a proof for the one named survivor that the
bench does not catch, seed 4 mutant 93, and ``make proof-lost-reset``
proofs for two lost resets (page *Verification*, section *Proofs*). The
RTL, testbench, constraints, flow and layout stay release 1.4's, so no new
release was made. The proofs and their damaged inputs are in the own checks
and in ``make ci``.

Run SO13, ``make signoff SIGNOFF_FLAGS="-j 6 --record"`` on a clean clone
of d4592a2, before the lost-reset proof, passed all 33 own checks and
rebuilt SO12's routed layout byte for byte (record *Proof of the SAD
register's enable (PF1, PF2)*). The sign-off command passed 28 checks and
gave **SIGNOFF OPEN** on the same power goal, with figures equal to
SO12's. Its lock check had nothing to compare, since the clone stood
outside the folder that holds the lock. ``signoff lock`` in the working
copy passes.

Release 1.5
-----------

Release 1.5 takes the power of releases 1.3 and 1.4 below release 1.2's at
its cause (specification, *Power at its cause*, and record *Power diagnosis
of release 1.4 (PD1)*). The block queue's macro drew its clock power on
every edge, 3.63 mW, while it is accessed in one cycle of eight in the
workload. Its clock now runs through a clock gate enabled by the registered
access, and in the tree that gate takes the place of the queue's pin
buffer, so the pin keeps its four stages. The tree stage also keeps the
output strip of every buffer above the leaves clear of the M5 straps, which
took the clock wire below M6 from 22.59 to 21.55 um. The model check now
times the flat block with the timer that writes the models (*Tools*,
section *Notes on the tools*). The testbench and the limits are locked and
unchanged, and the outline, pins, macro row and LEF abstract are release
1.2's.

The RTL change landed on a measured figure. Trial TP15 took it through
synthesis, the tree and routing in a scratch clone, and the sign-off power
check read 109.86 mW there, under the 111.5 mW that the change had to reach
(record *Release 1.5, power at its cause (TP15, TP16, SO14)*). The other
changes that the diagnosis derived were not built.

Run SO14, ``make signoff SIGNOFF_FLAGS="-j 6 --record"`` on a clean clone
of commit fd3af08 beside the working copy, with an empty build folder,
rebuilt TP16's routed layout byte for byte and passed all 35 own checks
with their damaged inputs failing. The sign-off command passed 30 checks,
the lock among them, and gave **SIGNOFF PASS** with 109.90 mW in the
workload, setup at +28.4 ps and hold at +5.5 ps. The release bars on its
build (run SR5) passed 31 groups, the record among them. ``make ci`` on a clean
clone of the same commit passed all 19 targets in 21 minutes (CI19).
Release 1.4's commit d2df9fc, rebuilt with ``make final`` after release
1.5, gave a routed database byte for byte SO13's (run RB14). Release 1.3's
commit f7a6906 has the same RTL, constraints and flow files, so it builds
the same layout.

Release 1.6
-----------

Release 1.6 adds the eight-lane derivative ``cervera_me_l8`` beside the
16-lane block (specification, *Eight-lane derivative*), and in both makes
a core reset clear the fill side's load state. The RTL, testbench and flow
serve both lane counts. Before the reset change the 16-lane block built
from the release's commits was release 1.5's byte for byte, from the
netlist to the routed database (run RB15), ``make equiv-release`` proved
its netlist equal to release 1.5's RTL (EQ16), and the four 16-lane mutant
draws caught at least release 1.5's counts (MS16 to MS19). The derivative
met its goals on layout L17 (LS3, LS4, LF1).

The interface lets a system power the block up with ``core_rst_n`` alone.
The fill port did not clear its load state in a core reset, and from about
one random start in five the reader's first load was dropped and the block
never started (record *Power-up with the core reset alone (PU1 to PU10)*).
Either reset now clears that state and discards a load in progress, which
the frame-store reader sends again from its first beat (interface,
*Resets*). The testbench has a power-up with the core reset alone in the
bench, in the random starts and in the four-state check, and each fails on
the fill port before the change.

Both designs were laid out again from synthesis (record *Layouts of the
reset mend (RM1 to RM6)*). The derivative's fill port registers stand in a
fence by the fill pins, and its north rib's east half is cut in two. The
16-lane tree cuts rib 3's west outer segment in three and gives no spine
driver more than five rib drivers, which took its clock skew from 26.2 to
23.8 ps. The 16-lane outline, pins, macro row and LEF abstract stay
release 1.2's.

Run SO15, ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on a clean clone
of commit 26db7e2 beside the working copy, rebuilt the 16-lane layout RM6
byte for byte and passed all 41 own checks with their damaged inputs
failing. The sign-off command passed 30 checks, the lock among them, and
gave **SIGNOFF PASS** with setup at +28.8 ps, hold at +4.2 ps, clock skew
23.8 ps and 110.05 mW in the workload. Its ``equiv-bad`` passed on an
answerless end of the equivalence proof, and the stricter target of commit
f68a2fc was run on its own (EB1, EB2). Run LF3, ``make
DESIGN=cervera_me_l8 THREADS=6 signoff SIGNOFF_FLAGS="-j 10 --record"`` on
a clean clone of commit 5705f86, rebuilt the derivative's layout RM4 byte
for byte, passed all 39 own checks with their damaged inputs failing, and
signed off the derivative with **SIGNOFF PASS**, 30 checks, the lock among
them, setup at +31.0 ps, hold at +5.8 ps, clock skew 21.2 ps and
100.42 mW in the workload. The release bars were not run (record *Release
1.6 (SO15, LF2, LF3)*).

Open items
----------

Two items are open, rows in ``tb/pending``: the 16-lane block's clock
wire below M6 and the derivative's.

Clock wire below M6. Above the leaf cells, 21.12 um of planar clock wire
lies below M6 (release 1.6, layout RM6), against a limit of zero. It lies
in the 743 ways down from M6 to the tree cells' pins, each with vias on
every layer but a jog of 28.4 nm on average. That is below release 1.5's
21.55 um and release 1.3's 22.46 um in 741 descents, which is the block's
own goal, and below release 1.2's 26.99 um. The kit's M2 tracks lie on odd nanometres and its
M4 tracks on even ones, so a stack from an M1 pin always jogs at least
3 nm on M3 (records *Clock wire below M6 (D11 to D14)* and *Clock wire
below M6 by descent (D14R, D16, SO11)*).

The derivative's clock wire below M6. On its layout RM4, 18.61 um of
planar clock wire lies below M6 above the leaf cells, in 592 descents of
31.4 nm each, for the same track offsets of the kit. That is over its own
bound of 29.8 nm for each descent (specification, *Own goals at 8 lanes*),
where L17 had 28.7 nm. The bound is not held by any check, and no attempt
was made to meet it again on RM4.

The derivative's clock skew, closed in release 1.6. Its goal is 25 ps
within one clock. The sign-off clocks group read 36.9 ps on L14, after
list 1's root branch got its repeater, and 21.0 ps on L17, whose tree cuts
the crowded west outer rib segments in three and gives no spine driver
more than four rib drivers (record *Eight-lane closure (L11 to L14)*,
section on the clock skew goal).

Power, closed in release 1.5. In the workload at TT, release 1.3's layout
drew 112.97 mW (estimate, run SO10) against release 1.2's 111.98 mW, which
is the goal. The plan expected 113.7 mW. Clock power was 4.80 mW against
release 1.2's 3.15 mW. With six stages to every register (design review
H1), each of the 458 to 496 gates and copies at the leaves switches its
2.3 fF clock pin on every edge, where release 1.2's deeper gated subtrees
switched only while enabled. Besides the planned tree, three structures
were tried on the same placement (record *Power below release 1.2's (W1 to
W15)*):

* Larger gate clusters. One gate cell drives a cluster within the 42 ps of
  slew that the tree's sizing allows only up to about 20 registers.
* Gates at the ribs, above leaf buffers of their own. Those buffers cost
  about as much while enabled as the copies' clock pins had.
* An LVT tree, with slack spent on LVT logic and smaller tree cells. Its
  best layout (W14) read 112.35 mW in the sign-off power check (run WP14),
  for 2.4 ps less setup and about 40 ps more clock latency, and is not
  adopted.

The fourth attempt, release 1.5's block queue gate, reached 109.90 mW (run
SO14), which closes the goal.

What the power figure counts
----------------------------

The sign-off power table's macro figure, 90.04 mW in runs SO11 and SO12,
counts the Liberty power of the 17 macros at TT with the workload's
activity (36.04 mW, of which 32.27 mW is the 16 window banks and 3.77 mW
the block queue) plus the limits' 54.0 mW, which the command adds to each
instance (3.0 mW for a window bank and 6.0 mW for the block queue). The
total of 112.97 mW counts both, as release 1.2's 111.98 mW did (record
*Release 1.4, tests for the review draws' survivors (SO12)*, section *Power
figure*). In release 1.5 the macro figure is 86.88 mW (run SO14), with the
block queue at 0.60 mW.
