Proof of the SAD register's enable (PF1, PF2)
=============================================

Seed 4 mutant 93 of the review draws holds ``sum_valid_q`` at 1 as the
condition of ``sad <= next_sad`` in the cost pass (``rtl/cme_cost_pass.sv``),
so that the SAD register loads in every cycle. It survived release 1.4's
bench (run MS12 and the quick benches of SO12's record). A probe in that
release showed every difference at the ports inside a core reset, where the
interface page leaves ``res_data`` undefined (section *Results*). That
was an argument from one simulation. These runs turn it into a proof, and
show where it stops.

What is claimed
---------------

From any start, once the core reset has acted for four cycles in a row, and
for every input sequence that keeps the reset rule of the interface page
(section *Resets*: ``core_rst_n`` low for at least 16 core cycles), the
mutant's ``credit_return`` equals the design's in every cycle, and its
``res_valid`` and ``res_data`` equal the design's in every cycle in which
the core reset does not act.

How it is built
---------------

The SAD register's only reader is the result stage, through ``done_sad``.
The mutant is therefore the design with a second SAD register, loaded in
every cycle with the same lanes added to its own running sum, and a second
result stage (``cme_result``, the RTL's own module) that reads it, as long
as the second stage returns the same credits to the sequencer: the rest of
the design then moves as in the design itself. ``tb/proof/sad_enable_check.sv``
builds that beside the whole design and ``tb/proof/sad_enable_formal.sv``
states the assumptions and the properties. SymbiYosys with smtbmc and Yices
proves them by k-induction over 12 steps (six core cycles), with 25 lemmas
that are proved with the claim:

- the engine's step pipeline: a cost step after the first has its
  predecessor one stage further down, and no stage holds a step between the
  search and the cost pass (7 lemmas);
- the cost pass: the steps reach the sum without a gap, each run of them
  starts at step 0, and the two SAD registers differ only between runs
  (4 lemmas);
- the result stages: equal control, equal best cost and index while a best
  is valid, equal costs when scored, equal result registers and stores
  outside the reset, equal clock gate latches, pointers on their three
  places (6 lemmas);
- the reset: the synchronizer against the sampled input, and after one,
  two, three and four cycles of reset the reset values, a no-block entry,
  costs of 65535 and equal beats (8 lemmas).

The RTL is read as the sign-off command reads it for its mutants (Yosys's
SystemVerilog frontend, assertions left out). The clock gates are the
simulation model's latch and gate in ``sim/models``, and each step of the
proof is half a core cycle. Data that the claim does not depend on is cut
into free inputs, which covers every value it can take: the cost lanes
(``half_q``, ``odd_q``), the offsets, the rate term, the 17 macros' read data
and the fill side's window levels (``fill_loaded``, ``fill_bad``). No fill
clock is then left in the core's logic, so the proof holds for any fill
clock.

Runs
----

PF1, ``make proof-sad-enable`` on the content of commit 0a1bf2a (one solver
process a task):

- ``proof``: *successful proof by k-induction*, PASS in 3 s;
- ``cover``: a result at the port, with the core reset inactive, after the
  two SAD registers have differed, reached at step 199 (about 100 core
  cycles after the start), PASS in 167 s. The claim is therefore not
  empty: a candidate runs through the search and the cost pass with the
  registers apart before it.

PF2, ``make proof-sad-enable-bad``, the damaged inputs:

- ``bad_reset``, the reset rule dropped: a counterexample at step 29, FAIL
  as required, 99 s. The core reset acts for one cycle while a candidate
  with status 0 heads the queue. The cost register is then loaded from the
  second SAD register (``0xffff`` against ``0xff7f`` in PF2's trace), and
  after the reset ``res_data`` differs. So a reset shorter than the interface
  allows would show the mutant at the port.
- ``bad_restart``, a second register that never restarts its sum at step
  0: the base case passes and the induction step fails, so no proof (sby
  ends UNKNOWN), as required.

QP1, a probe of the equivalence checker (``tools/README.rst``) on a netlist
synthesized from a copy of the RTL with the mutant's line changed, against
the RTL, in the mode that ``make equiv`` uses. That checker takes no rule
on an input over time and judges every output in every frame, so it could
not state this claim; run anyway, it gave no answer within its 30-minute
budget (33,872 compare points undecided). The copy was not kept.

CI17, ``.ci/run`` on a clean clone of commit 35d2b87 with an empty HOME:
17 targets passed in 21 minutes (1,280 s), the proof and its damaged inputs
among them.

SO13, ``make signoff SIGNOFF_FLAGS="-j 6 --record"`` on a clean clone of
commit d4592a2 with an empty build folder, 65 minutes: all 33 own checks
passed, the proof and its damaged inputs among them (proof 2 s, cover 144 s,
``bad_reset`` 88 s, ``bad_restart`` 6 s). The routed DEF and database are
byte for byte those of SO12. The sign-off command passed 28 checks, with
bench, coverage (561 of 561 lines, 178 of 178 branches), gatesim (24 of 24)
and mutants (28 of 30 and 20 of 20 on the default draw, survivors 18 and
30), and ended **SIGNOFF OPEN** on release 1.3's power goal (112.97 mW
against 111.98 mW). Its lock check was not applicable: the clone stood
outside the folder that holds the lock, so there was nothing to compare.
``signoff lock`` in the working copy at the same commit gives LOCK PASS. The
17 recorded figures equal SO12's, and ``runs/signoff.csv`` is unchanged.

What this does not do
---------------------

- The mutant stays a survivor for the sign-off command, which judges
  ``res_data`` in every cycle, the reset's included. Catching it at a port
  would mean stating in the interface what ``res_data`` shows in the first
  cycles of a core reset, which is the sum and the queue head's rate term
  of that moment. The page leaves it undefined.
- The proof is of this one mutant. The other survivors in the README keep
  their arguments, which are not proofs.
- A start in which the core reset has not yet acted for four cycles is
  outside the claim. So is any input sequence that breaks the reset rule,
  as ``bad_reset`` shows.
