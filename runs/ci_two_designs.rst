Both designs in CI (CI21)
=========================

Until CI20, ``make ci`` ran the 16-lane block's chain alone (19 steps in
20 to 21 minutes). It now builds the shared aged views first and then runs
two chains side by side, one for each design, under ``make -j2`` with the
output grouped by step. Each chain pins its cores so that both fit the
machine's 15 together. The 16-lane block keeps 8 layout threads, because
its layout is reproduced byte for byte only at that count, and gives the
sign-off command 9 cores. ``cervera_me_l8`` gets 6 of each.

The derivative's chain runs the function groups, placement, the early run,
the floorplan check with both damaged inputs, the equivalence proof of the
placed netlist and the subpel seeds with their broken run. Its committed
flow stops at placement, so routing, the routed layout gate and the proof
of the routed netlist are left out. They are added to
``CI_ROUTED_STEPS_cervera_me_l8`` in the Makefile once the flow routes.

Run
---

CI21 ran ``.ci/run`` with HOME unset on a clean clone of ad4a960, whose
``build/`` was a link to an empty folder. The machine was not kept free of
other work for the run.

.. code-block:: text

   ci-cervera_me_l8: 9 passed
   ci-cervera_me: 19 passed
   ci: 28 passed, 0 failed

The 16-lane block's placed DEF, routed DEF and routed netlist are byte for
byte those of the reference build of release 1.5. The default mutant draw
caught 29 of 30 and 20 of 20 control mutants on the 16-lane block, with
survivor 18 as in SO14, and 30 of 30 and 20 of 20 on the derivative.

=====================================  ===============  ===============  ===============
Time                                   CI20, 16 lanes   CI21, 16 lanes   CI21, 8 lanes
=====================================  ===============  ===============  ===============
sign-off cores                         15               9                6
function groups                        9 min 21 s       10 min 37 s      14 min 54 s
of which the bench build               7 min 07 s       8 min 18 s       8 min 31 s
rest of the chain                      10 min 29 s      10 min 10 s      1 min 44 s
whole run, views included              20 min 15 s      21 min 13 s
=====================================  ===============  ===============  ===============

The bench build under the simulator is the longest single step, and it
took about a minute more at 9 cores than at 15, so the 16-lane chain lost
little to the split. The derivative's mutant draw took 894 s against the
16-lane block's 636 s, and its chain still ended four minutes before the
16-lane one, so no cores were moved between the chains.

The derivative's scan shift, the four-state check of its routed netlist
and its random starts are not in the chain (section *Eight-lane
derivative* of the verification page).
