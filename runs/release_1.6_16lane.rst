Release 1.6, the 16-lane block kept (RB15, EQ16, MS16 to MS19, RS1 to RS3)
=========================================================================

Release 1.6 generalizes the RTL to both lane counts and the flow to both
designs. The 16-lane block must keep release 1.5's logic and layout. These
runs show that it does.

Netlist and layout (RB15)
-------------------------

RB15 is ``make gds THREADS=8`` on a clean clone of 8cb64ae, the first
commit with the eight-lane schedule in ``rtl/`` (commits e07b0fb and
24cdcef) and the flow that takes its design from ``DESIGN`` (commit
1427cec). Its files were compared with a rebuild of release 1.5's commit
26c6b04 from an empty build folder, whose routed database has the md5 of
trial TP16, which SO14 rebuilt byte for byte.

.. list-table::
   :header-rows: 1

   * - File
     - RB15 against release 1.5
   * - ``build/synth/cervera_me.v``
     - byte for byte (md5 f76e124e...)
   * - ``build/pnr/7_place.odb``, ``9_cts.odb``
     - byte for byte
   * - ``build/pnr/12_final.odb``
     - byte for byte (md5 e3c4d45f..., as TP16 and SO14)
   * - ``build/pnr/final.def``, ``final.v``
     - byte for byte

The GDS differs only in the date records that the stream writer puts in
each library and structure.

The flow's later changes for the derivative (its tree, keep-outs, port
buffers and checks) left the 16-lane stages alone: CI23, on a clean clone
of 4f51f5e, and CI24, on one of 0564171, rebuilt the same netlist and
routed database (md5 e3c4d45f...).

Equivalence with release 1.5's RTL (EQ16)
-----------------------------------------

``make equiv-release`` takes release 1.5's RTL from commit fd3af08 and
proves the 16-lane netlist of the working commit equal to it. On 2a63a93
it read:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 17
   equiv: cervera_me.v is equivalent to the RTL

Mutant draws at 16 lanes (MS16 to MS19)
---------------------------------------

The four draws ran on commit 53465b3's RTL and testbench (the testbench
with both lane counts) with ``signoff run signoff/cervera_me.toml --only
design,bench,mutants -j 3`` and ``--seed`` 2 to 4. Each caught at least
release 1.5's count (MS13 to MS15 and SO14).

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.5
     - Release 1.6 (run)
     - Survivors
   * - default
     - 29/30, 20/20 (SO14); 28/30, 20/20 (CI19)
     - 29/30, 20/20 (MS16)
     - 18; the low bit of list 1's vertical interpolation (30 in SO14, 31
       here) proved equivalent and replaced
   * - seed 2
     - 29/30, 19/20 (MS13)
     - 29/30, 19/20 (MS17)
     - 16, 102
   * - seed 3
     - 28/30, 16/20 (MS14)
     - 28/30, 16/20 (MS18)
     - 2, 9, 90, 92, 94, 107
   * - seed 4
     - 26/30, 18/20 (MS15)
     - 27/30, 18/20 (MS19)
     - 6, 14, 28, 94, 96; 17 set aside

The survivors are release 1.5's. Where a number moved, the mutant is the
same expression: seed 2's lost reset of ``read_valid1_q`` is 102 (103
before), and seed 4's SAD register enable and read enable are 94 and 96
(93 and 95 before), because a line of ``rtl/cme_cost_pass.sv`` and of the
engine moved. In MS19 the command set seed 4 mutant 17 (the SAD store's
clock gate shut in reset) aside instead of counting it as a survivor, so
that draw reads one more. The survivor proofs passed on the new RTL (``make
proof-sad-enable proof-lost-reset``, all four tasks).

The eight-lane bench's later additions (the waiting candidate across a
fill reset, and the assertions switched on from the third core edge) were
not in MS16 to MS19. CI runs the default draw on each landing.

Assertions from a random start (RS1 to RS3)
-------------------------------------------

At 8 lanes random start 2 failed the block queue's assertion
``read_spacing`` at the first core edge, before the synchronized core reset
had acted, in all five reset runs of ``make l8-bench-random-start``. From
commit 73226dc on, the testbench turns the RTL's assertions off at time 0
and on from the third core edge, by which the synchronized reset is low
from any start. The runs below are on a clean clone of that commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - 16 lanes
     - 8 lanes
   * - RS1
     - ``make bench-random-start`` (starts 1 to 4, five reset runs each)
     - 20 runs, 0 failed
     - 20 runs, 0 failed (15 of 20 before)
   * - RS2
     - ``tclsh tools/random_start.tcl DIR 9`` (``DESIGN_JSON`` for 8 lanes)
     - 5 runs, 0 failed
     - 5 runs, 0 failed
   * - RS3
     - as RS2 from start 1, with ``read_spacing`` made always false
     - 5 runs, 5 failed
     - 5 runs, 5 failed

``make bench-random-start-bad``, ``bench-subpel-seeds`` (30 of 30 at each
lane count) and ``xcheck`` passed on the same clone at both lane counts.
