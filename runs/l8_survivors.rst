Eight-lane mutant draws and their survivors (LM1 to LM9)
========================================================

The eight-lane derivative had passed its bench, but its own mutant draws
had not been answered. LM1 to LM4 ran the sign-off command's design, bench
and mutants groups for ``signoff/cervera_me_l8.toml`` at the default seed
and at seeds 2, 3 and 4, on the RTL and testbench of commit 8cb64ae. Each
took about 14 minutes, most of it the simulator's builds, and the twelve
runs took 4.9 to 5.0 s of simulation together.

.. code-block:: text

   LM2  all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   LM2  control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   LM4  control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
        note: survivor 100 (control): rtl/cme_sequencer.sv:85: 'win_ready == 2'b11' stuck at 1,
        in the logic of u_block.u_engine.start

Cause and fix
-------------

Fourteen mutants survived. Thirteen change no port. The fourteenth, L8
4/100, starts a candidate whether or not both windows are ready. A
candidate that waits for the engine's interval when the core sees a fill
reset then reads the old windows, where the interface page has it read the
reloaded ones. The bench could not see this, because at a fill reset it
allowed either window to every candidate not yet seen to start. It now
computes that candidate's start from the acceptances, as the write-buffer
rule already does, and allows only the reloaded windows when the start lies
three cycles or more after the edge at which the core sees the reset. The
reset_fill run adds four rounds that pull the fill reset just after the
second candidate of a block was accepted, and fails unless each finds that
candidate waiting (commit 3f2c457). Over seeds 1 to 13 of that run in the
simulator, every run passed at both lane counts, with five such
resets at 8 lanes and six at 16, and mutant 100 failed every seed it was
run at (1 to 5 and 9).

Three of the others are proved to change no port (runs PF6 to PF8, commit
7623519), and the rest are clock gates, argued on the verification page
(section *Eight-lane derivative*).

===========  =============================  ==================================================
Proof        Survivor                       Tasks
===========  =============================  ==================================================
PF6          L8 2/108, rate table entry 3   proof PASS 1 s, both covers at steps 21 and 25 in
             without reset                  4 s, ``bad_load`` refused at step 19 in 3 s
PF7          L8 2/14, bad bit inverted      proof PASS 2 s, covers at steps 5 and 275 in 74 s,
             while the window waits         ``bad_owned`` refused at step 11 in 2 s
PF8          L8 3/10, key tie-break one     proof PASS 5 s, covers at steps 3 and 5 in 1 s,
             lower                          ``bad_drop`` refused at step 3 in 0 s
===========  =============================  ==================================================

The first attempt at PF6 repeated the rate pipeline's multiplications on
the mutant's side, and its induction step had not finished when the
check's limit of 15 minutes ended it. Following only where the mutant's
values can differ gave a proof in 86 s, but the covers then stalled on the
rate table as an array. With the memories mapped to registers every task
takes seconds. The proofs of PF1 to PF5 ran again on the changed script
and passed with their damaged inputs.

Results after the changes
-------------------------

====================  =========================================  ====================================
Run                   Before                                     After
====================  =========================================  ====================================
L8 default draw       30/30, 20/20 (LM1)                         30/30, 20/20 (LM9)
L8 seed 2             28/30, 17/20 (LM2)                         28/30, 17/20 (LM7), same survivors
L8 seed 3             28/30, 18/20 (LM3)                         28/30, 18/20 (LM8), same survivors
L8 seed 4             29/30, 16/20 (LM4)                         29/30, 17/20 (LM5), 100 caught
16-lane default draw  29/30, 20/20 (SO14)                        29/30, 20/20 (LM6), 18 survives
16-lane bench         12 of 12                                   12 of 12, 4.65 s (LB1)
8-lane bench          12 of 12, 4.9 to 5.0 s (LM1 to LM4)        12 of 12, 5.08 s (LM5)
16-lane coverage      561/561 lines, 178/178 branches (CI19)     565/565, 178/178 (LC1)
8-lane coverage       582/582 lines, 186/186 branches (earlier)  582/582, 186/186 (LC2)
====================  =========================================  ====================================

In LM6 the command's own proof decided default mutant 30 equivalent again
and drew another, which was caught, so the draw read 29/30 with 18 as its
one survivor. The 16-lane coverage counts 565 lines against CI19's 561.
The count depends on the RTL alone, which the eight-lane commits changed
after release 1.5, and it was not taken on commit 8cb64ae. Every line and
branch was reached at both lane counts.

What was not checked
--------------------

- The clock-gate survivors (L8 2/17, 2/90, 2/93, 3/8, 3/96, 3/103, 4/8,
  4/92, 4/98, 4/99) are argued, not proved, and still count as survivors.
- PF6 and PF7 prove a claim inside the block. The step from it to the ports
  rests on reading the RTL for the claim's readers.
- The harnesses model each mutant from the sign-off command's description
  and its mutated netlist, read by hand. No run compares a harness with
  that netlist.
- The changed testbench ran in RTL only. The gatesim group, which runs it
  on the netlists, was not run.
