Proofs of the lost resets (PF3, PF4)
====================================

Two survivors of the review draws lose the reset of one valid flag each:

- seed 3 mutant 94: ``average_valid_q`` of the cost pass
  (``rtl/cme_cost_pass.sv``, line 205) takes ``step_valid`` in every
  cycle, the reset's included;
- seed 2 mutant 103: ``read_valid1_q`` of the search engine
  (``rtl/cme_search_engine.sv``, line 222) takes ``issue_valid1_q`` in
  every cycle.

The README argued that each takes the 0 of the stage before it at the
second edge of a reset of at least 16 cycles. These runs prove the part of
that argument that concerns the register, with the same method as *Proof of
the SAD register's enable (PF1, PF2)*.

What is claimed
---------------

From any start, once the core reset has acted for two cycles in a row, and
for every input sequence that keeps the reset rule of the interface page
(section *Resets*), each mutant's register equals the design's in every
cycle in which the core reset does not act.

The rest of the step is read from the RTL, and is not part of the proof.
``average_valid_q`` has two readers: the next value of ``sum_valid_q``,
which is 0 while the reset acts, and the enable of the difference stage's
clock gate, which the reset opens (``cme_clock_gate``). ``read_valid1_q``
has one reader, the next value of ``align_valid1_q``, which is 0 while the
reset acts. Since no reader sees the register while the reset acts, every
other register of each mutant equals the design's in every cycle, and so do
the ports, in the reset too.

How it is built
---------------

``tb/proof/lost_reset_check.sv`` sets both mutants' registers beside the
whole design. Each is loaded in every cycle from the stage before it, as
the design's own register is outside the reset.
``tb/proof/lost_reset_formal.sv`` assumes the reset rule and a core clock
that toggles at every step, and asserts the two claims once the harness is
armed, with six lemmas on the reset: the synchronizer against the sampled
input, low samples as cycles of the reset, and, after one and two cycles of
it, the stages before both registers and then both registers at 0. The
cuts, the clock gate model and the reading of the RTL are those of PF1.
``checks/survivor_proof.tcl`` runs both proofs.

Runs
----

PF3, ``make proof-lost-reset``:

- ``proof``: *successful proof by k-induction* over 12 steps, PASS in 1 s;
- ``cover``: ``read_valid1_q`` at 1 outside the reset at step 23 and
  ``average_valid_q`` at step 129, PASS in 23 s, so neither claim is empty.

PF4, ``make proof-lost-reset-bad``, the damaged inputs:

- ``bad_reset``, the reset rule dropped: a counterexample at step 23, FAIL
  as required, 2 s. The core reset acts for one cycle while
  ``issue_valid1_q`` is 1. After it, the mutant's ``read_valid1_q`` is 1
  and the design's is 0. So a reset shorter than the interface allows shows
  mutant 103.
- ``bad_hold``, second registers that keep their value while the reset
  acts: the reset's lemma that both are 0 after two cycles of it fails
  (step 5), FAIL as required, 2 s.

CI18, ``.ci/run`` on a clean clone of commit fb35f24 with an empty HOME:
19 targets passed in 21 minutes (1,248 s), both proofs and their damaged
inputs among them.

What this does not do
---------------------

- Both mutants stay survivors for the sign-off command, which proves from a
  start of zeros with no rule on the reset's length. A one-cycle reset then
  shows them, as ``bad_reset`` does for mutant 103.
- The readers were found by reading the RTL. The proof does not show that
  the ports are equal, only that the registers are equal outside the reset.
- The other survivors keep their arguments, which are not proofs.
