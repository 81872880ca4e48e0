Release 1.4, tests for the review draws' survivors (SO12)
=========================================================

Release 1.4 keeps release 1.3's RTL, constraints, flow, layout and hand-off
views (layout of commit 1d4990c, runs SO10 and SO11) and changes the
testbench, the interface page and the documents. The lock now holds
``rtl/`` and the limits, and no longer the testbench. Every new check was
first run on the mutated benches of release 1.3's four draws, built as the
sign-off command builds them (Verilator, ``+verilator+rand+reset+1``, one
mutant switched on), and then in the sign-off command's own draws.

Tests added
-----------

The interface page now states three rules exactly, and every run of the
bench checks them in every cycle.

Write-buffer term of ``job_ready`` (section *Block store writes*). The bench
counts the block queue's write buffer from the data beats that it sends, the
start rule (a candidate accepted at edge a starts at a+1 or 64 cycles after
the one before it) and the eight store reads of each cost pass (53, 55, ...,
67 cycles after the start). While ``job_ready`` is high, or low for lack of
room alone, it must follow the buffer's room exactly. After a fill reset
that may hold a candidate back, the rule is left unchecked until the block
has no result to come. The backpressure run gains 24 blocks of one
candidate with idle cycles between data beats, so that the buffer holds
three beats in a cycle without a read and without a beat arriving, which is
the boundary that the seed 2 mutants move. The run fails if that boundary is
never reached.

``res_data`` while ``res_valid`` is low. It must hold outside a core reset,
and after a reset it must be the beat of a candidate with no block (tag 0,
index 0, cost 65535, ``no_block`` set, the ``outside`` bit not judged).

Loads offered before their window's release (section *Ownership and
swaps*). The swap run ends with eight rounds, four on each window, in which
the next load of a window is offered 0, 1, 2 or 3 fill cycles after its
previous load has ended, before the header that releases the window. The
first beat goes into the holding register, and ``fill_tready`` must then
stay low until that header has been accepted, while candidates still read
the load that has just ended.

Subpel classes by construction. The subpel run builds its 27 sub-pel
classes and 40 lane roundings on ramp windows of its own, confirms each
built candidate with the model before it is sent, and adds 72 divider
boundary cases: for each axis and each quotient step from 1 to 7, an exact
step and steps short of the next by one or two, 26 of them with an odd
denominator. Random candidates stay in as extra stimulus only. ``make
bench-subpel-seeds`` runs it for seeds 1 to 30 in the simulator.

Mutants caught
--------------

======================================  =================  =====================================================
Mutant (draw seed/number)               Caught in          Check that fails
======================================  =================  =====================================================
2/5 ``!wr_incoming`` stuck at 0         edges (MS10)       write-buffer term, ``job_ready`` 1 where it gives 0
2/94 ``count_next == 3`` inverted       malformed (MS10)   write-buffer term, ``job_ready`` 0 where it gives 1
2/1 divider compare, bit 1 of k den     subpel (MS10)      result mismatch on a divider boundary case
3/97 ``owns_seen`` stuck in the clear   swap (MS11)        ``fill_tready`` high before the window was released
of ``loaded_q``
4/99 ``loaded_q[1]`` stuck at 0 in      swap (MS12)        ``fill_tready`` high before the window was released
``free``
4/93 ``sum_valid_q`` held high          not caught         see below
======================================  =================  =====================================================

The sign-off command names the first run that fails. On the mutated
benches, run one by one, 2/5 failed 11 of the 12 runs and 2/94 two
(backpressure and malformed), and 3/97 also failed the fill-side handover
run on the write-buffer term.

Mutant 4/93 is not caught. Its ``sad`` register follows every cycle instead
of the cost pass's valid cycles, and it reaches a port only through
``res_data`` while the core reset acts: the result register is then loaded
from the result stage's registers (the last SAD with an earlier candidate's
rate term, the open block's tag and index), and the interface page leaves
``res_data`` undefined there. A probe run of the workload, backpressure,
reset_both and reset_handover runs with and without the mutant differed in
14 and 19 edges of the last two, all while ``core_rst_n`` was low. Defining
those values would make internal state part of the interface, so we leave it
as a survivor.

Seed 2 mutant 1 survived run MS9, the first draw with the built subpel run
(28 of 30, the same count as release 1.3, with mutant 5 caught instead),
because every built case that was short of a step had an even denominator,
where the mutated bit is always 0. The run had caught it before by random
search. The divider boundary cases answer it.

Checks fed a bad input
----------------------

Each new check was seen to fail. The write-buffer term fails on mutants 2/5
and 2/94 and the early-load check on 3/97 and 4/99, as above. In scratch
copies of the RTL, not committed, the result register's clock gate held
open failed the idle check (``res_data changed while res_valid was low``),
and the same gate without its reset term failed the check after a reset
(``res_data after a core reset ..., not the beat of a candidate with no
block``). The subpel class check failed with a built case dropped (``subpel
run did not reach class 'sx 0 short of 1'``), and ``make
bench-subpel-seeds-bad`` fails a run whose model self-test is broken.

Draws before and after
----------------------

The default draw comes from SO12 and the review draws from ``signoff run
signoff/cervera_me.toml --only lock,design,bench,mutants --seed N -j 2`` on
a clean clone of commit d2df9fc (runs MS10 to MS12). Release 1.3's figures
are those of SO11 and MS6 to MS8.

=======  ===============  ===============  ===============================
Draw     Release 1.3      Release 1.4      Survivors on release 1.4
=======  ===============  ===============  ===============================
seed 1   28/30, 20/20     28/30, 20/20     18, 30
seed 2   28/30, 18/20     29/30, 19/20     16, 103
seed 3   28/30, 15/20     28/30, 16/20     2, 9, 90, 92, 94, 107
seed 4   26/30, 17/20     26/30, 18/20     6, 14, 17, 28, 93, 95
=======  ===============  ===============  ===============================

Every draw catches at least what it caught on release 1.3, in both the
whole draw and the control draw. Besides 4/93 the survivors are of the
kinds that the README lists with the reason that no port shows them: a
window bank's write enable or its clock gates, and read enables, in reset
(1/18, 2/16, 3/9, 3/92, 3/107, 4/14, 4/95), a carry-free low bit of the
interpolation (1/30), lost resets of pipeline valid flags flushed within the
reset (2/103, 3/94), ``data_valid_q`` reset to 1 (3/2), the rate table's
reset value, which lambda at 0 hides (3/90, 4/6, 4/28), and the SAD store's
gate shut in reset (4/17). We argue these without a proof. For 1/18 the
argument is that list 1 reads rows 0 and 63 only with weight 0, which the
window bounds of the interface page give.

Run MS9 drew seeds 1 to 4 with the built subpel run but before its divider
boundary cases, on a clean clone of commit 962d311 (seed 1 with the
coverage group). It gave 28/30 and 19/20 at seed 2, with 2/1 surviving, and
the same figures as the table at seeds 1, 3 and 4.

Coverage
--------

SO12's coverage group reached 100% of the RTL's lines (561 of 561) and of
its branches (178 of 178), as on release 1.3. The twelve runs took 5.7 s
together in the bench group (6.4 s on release 1.3), and ``make
bench-subpel-seeds`` passed seeds 1 to 30 of the subpel run, each with 27 of
27 classes and 40 of 40 lane roundings, in about 20 s. Before the change
seeds 14, 20 and 26 failed on the hunts' draws.

Sign-off
--------

SO12 is ``make signoff SIGNOFF_FLAGS="-j 6 --record"`` on a clean clone of
commit d2df9fc with an empty build folder. It ran from 10:37 to 11:51 UTC.
The flow rebuilt the design from synthesis, and the routed database and DEF
are byte for byte SO11's (and so SO10's). All 31 own checks passed, the two
new subpel seed targets among them, with every damaged input refused. The
sign-off command gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 18 (all): rtl/cme_sram_window_bank.sv:19: u_win1.u_bank[2].u_sram.wen stuck at 1 ...
           note: survivor 30 (all): rtl/cme_interp_vertical.sv:45: bit 0 of ... inverted ...
   PASS  faults       3 of 3 items passed
   OPEN  goals        7 of 8 items passed
           fail power_mw: 112.97 (at most 111.98) [open: ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cervera_me (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

(the lines of the other 23 passing groups are left out here). Gate-level
simulation passed all twelve runs on the synthesized and on the routed
netlist, each from three random starts and from all ones. Setup is +27.9 ps
and hold +6.0 ps, and power 112.97 mW, as in SO11, since the workload run's
stimulus did not change. The 17 recorded figures equal SO11's, so
``runs/signoff.csv`` is unchanged. The verdict is SIGNOFF OPEN while
release 1.3's power goal is open. Release 1.4 is not signed off.

Power figure
------------

The sign-off power table gives 90.04 mW for the macros, where the limits
fix 54.0 mW for the 16 window banks and the block queue. The power check's
instance table (``power/instances.tsv`` of runs SO11 and SO12) shows what
the figure counts: the Liberty power of the 17 macro instances at TT with the
workload's activity, 36.04 mW (32.27 mW for the 16 window banks and 3.77 mW
for the block queue; 33.40 mW internal, 0.45 mW switching and 2.19 mW
leakage), plus the limits' 3.0 mW for each window bank and 6.0 mW for the
block queue, which the command adds to each instance. The same 54.0 mW is
the difference between the total (112.97 mW) and the sum of internal,
switching and leakage power (46.79, 9.78 and 2.39 mW, which include the
macros' Liberty power). The release 1.2 target of 111.98 mW was measured the
same way, so the comparison holds, but the block's power is counted with
both the macros' Liberty figures and the stated 54.0 mW.

Not done
--------

- Seed 4 mutant 93 survives, as above, so only four of the five named
  survivors are caught.
- The survivors' reasons are arguments, not proofs.
- The divider boundary cases aim at bits 0 and 1 of each comparison's
  product. A fault in a higher bit would need larger gaps, which were not
  built.
- The RTL's sequencer assertions act on the synchronized reset. From random
  start 9 in the simulator one of them failed at the first core edge,
  before the reset had acted, so ``make bench-subpel-seeds`` starts from
  zeros.
- The release bars (``--release``) were not run. They fail on the open power
  goal, as SR4 showed on release 1.3.
