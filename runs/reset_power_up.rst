Power-up with the core reset alone (PU1 to PU10)
================================================

The interface lets a system power the block up with ``core_rst_n`` alone,
and ``fill_rst_n`` may stay high. Up to commit 89c39f6 the fill port did
not clear its load state in a core reset. Its own fill reset comes from a
synchronizer that settles high within two fill edges while ``fill_rst_n``
stays high, so it cleared ``loading_q`` and ``dropping_q`` only where a flop
of that synchronizer happened to start at 0. The core-reset branch then
kept a random ``dropping_q`` and turned a random ``loading_q`` into a drop,
the reader's first load was taken as the rest of a load in progress and
dropped through its ``fill_tlast``, and ``job_ready`` stayed low for good.
Commit 1df7500 makes either reset clear the whole load state, and the
interface's *Resets* section (commit fe72bb6) now has either reset discard
the load in progress, which the reader sends again from its first beat.

The testbench follows that in two ways. Its frame-store reader abandons the
load at either reset, and after a core reset alone sends the same load again
once the reset has ended (commit 70d5c2e, and for the fill reset 96dd330,
section *Function groups*). Its model clears the fill side's load state at
both resets. The new run ``+test=reset_power_up +seed=14`` (commit e10d0d1)
holds ``core_rst_n`` low from time 0 for the bench's minimum length, 11.90
ns at 740 ps, with ``fill_rst_n`` high throughout. It offers a configuration
and a block of two candidates from the end of the reset, expects a job beat
within 1000 core cycles of the end of both loads, then sends three more
candidates and checks all five results. The sign-off command allows twelve
runs, so the two hand-over runs became one. The four-state check (commit
19856d8) runs the same power-up, and both of its power-ups now end in two
loads and a block of three candidates.

The RTL before the mend is commit 89c39f6's ``rtl/cme_fill_port.sv``, run
from a copy of the working tree outside the repository, with the
testbench of each run. Every simulation below ran in the team's simulator
through the project's scripts. PU1 to PU3 and PU7 ran again on commit
96dd330's testbench, with the same results.

Random starts (PU1 to PU3)
--------------------------

PU1 ran the power-up run alone from starts 1 to 16 (``tclsh
tools/random_start.tcl DIR 1 reset_power_up=1,2,...,16``, with
``DESIGN_JSON`` for 8 lanes). Before the mend it failed exactly where both
flops of the fill reset synchronizer were drawn at 1 and ``loading_q`` or
``dropping_q`` at 1, as a print of those registers at 0.1 ns showed for
every start. Starts 8 and 13 at 16 lanes and start 14 at 8 lanes had the
synchronizer at 1 and both registers at 0, and passed. A failing start
reads:

.. code-block:: text

   cervera_me_tb: ports at the first core edge: job_ready 0 res_valid 0 fill_tready 0 res_data 0712189c3f1ca000
   BENCH FAIL: 2037000 ps core cycle 2750: no job beat taken within 1000 core cycles of the end of both loads
   BENCH FAIL: 5740000 ps core cycle 7750: no transfer on any port for 6000 cycles

and the same start on the mended RTL:

.. code-block:: text

   reset_power_up: 2 loads, first job beat taken 14 core cycles after the last load ended
   cervera_me_tb: 5 results checked, 5 candidates accepted, 2 loads, 1 resets, 2107 cycles
   BENCH PASS

PU2 is ``make bench-random-start`` and ``bench-random-start-bad`` on the
mended RTL at both lane counts, and PU3 the first on the RTL before the
mend. The target runs the power-up run from starts 1 to 8, which hold
failing draws at both lane counts, and the other four reset runs from
starts 1 to 4. Before the mend ``reset_core`` and ``reset_handover`` fail
from every start as well. The old RTL drops the rest of a load cut by a
core reset through its ``fill_tlast``, so it drops the reader's new first
beats and the block stops (``no transfer on any port for 6000 cycles``).

Four-state check (PU4 to PU6)
-----------------------------

PU4 is ``make xcheck`` and ``make xcheck-bad`` on the RTL. Both power-ups
passed before the mend as well. ``dropping_q`` stays unknown through the
core reset, but the RTL tests it in an ``if``, which takes the unknown as
false, so the first beat starts a load and the unknown is gone by the end
of that load. The four-state check of the RTL therefore misses this fault.
It is kept because it does check, after the core reset alone, that no
output is unknown and that a block scores.

PU5 ran the same bench on synthesized netlists, where the cells carry the
unknown. ``make synth THREADS=1`` wrote each netlist, from the copy for the
RTL before the mend and from the working tree for the mended RTL.
``scripts/scan_shift_inputs.tcl``, given a list of 16 empty chains, wrote
the cell models, and ``XCHECK_NETLIST`` and ``XCHECK_CELLS`` pointed
``tools/xcheck.tcl`` at them. Before the mend the power-up with the core
reset alone kept every output known through the 400 quiet cycles, but
from the first beat offered, at 312 ns, ``fill_tready`` was unknown and
from 317 ns ``job_ready`` too, both to the end of the run. That gave 6423
unknown samples of 7065 at 16 lanes and 6422 at 8:

.. code-block:: text

   ERROR: tb/xcheck_tb.sv:79: xcheck: 312000 ps: fill_tready is x
   ERROR: tb/xcheck_tb.sv:79: xcheck: 317000 ps: job_ready is x
   xcheck_tb: 4438 core and 2627 fill samples, 6423 unknown
   xcheck_tb: 1 of 1024 fill beats taken, 0 results of 3 candidates, 0 valid
   xcheck: FAIL (exit status 1, last line 'XCHECK FAIL', log .../xcheck.log)

These figures are from the bench with its own timescale (commit 7e7b483).
Without it the bench took the cell models' 1ns/10ps on a netlist, and ran
its clocks at 0.74 and 1.26 ns. Neither netlist is kept, and no target of
the project runs the check on a synthesized netlist.

PU6 ran the check on the routed netlists of the mended RTL that layout
runs in another working copy of the project had written at 10:46, with the
outputs in this clone's build folder. It took the steps of ``make
xcheck-netlist`` and ``xcheck-netlist-bad`` by hand, because those targets
would build a layout here. The netlists' md5 sums were e3d4c6b2... (16
lanes) and a3ae1098... (8 lanes), and their synthesized netlists are byte
for byte those of this clone. Both power-ups passed with the RTL's sample
counts and three valid results, and the short core reset was refused in
both, with 11263 and 11503 unknown samples at either lane count.

Whole bench from zeros (PU7)
----------------------------

PU7 ran the twelve runs of each design file in the simulator with the design
in two states from zeros, as the sign-off command's bench starts it. On
the mended RTL all twelve passed at both lane counts. Before the mend
``reset_core`` and ``reset_handover`` failed, and ``reset_power_up``
passed, because from zeros the synchronizer's own zeros reset the fill
side. From all ones, the start of one of the sign-off command's gate-level
runs, the power-up run failed before the mend at both lane counts (``no job
beat taken within 1000 core cycles of the end of both loads``) and passed
on the mended RTL. The gate-level runs themselves were not run.

Function groups (PU8 to PU10)
-----------------------------

PU8 was ``make signoff-function SIGNOFF_CORES=3`` at 16 lanes on commit
e10d0d1's testbench, whose reader sent a cut load again after either
reset. The bench passed its 16 items and the coverage its 3, but the
default draw caught 28 of 30 and 19 of 20:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 2041 s
   PASS  coverage     3 of 3 items passed, 2043 s
   PASS  mutants      2 of 2 items passed, 2364 s
   note: survivor 18 (all): rtl/cme_sram_window_bank.sv:19: u_win1.u_bank[2].u_sram.wen stuck at 1 ...
   note: survivor 31 (all): rtl/cme_interp_vertical.sv:45: bit 0 of 'assign next_samples[c] = ...
   note: survivor 90 (control): rtl/cme_sram_window_bank.sv:19: u_win0.u_bank[3].u_sram.wen stuck at 1 ...

Survivors 18 and 31 are of the kinds argued for 1/18 and 1/30 on the
verification page. Control mutant 90, window 0 bank 3's write enable stuck
at 1, writes that bank whenever its write clock runs, which outside its
own writes is only in a fill reset. Made by hand in a copy of the RTL, with
that bank's ``wen`` tied to 1, it failed ``reset_fill +seed=9`` on commit
89c39f6's testbench and RTL, in the edge-row rounds:

.. code-block:: text

   BENCH FAIL: 17288000 ps core cycle 23341: candidate 86 mismatch
     expected 15140509f9000000 tag 21 index 1 last 0 valid 1 status 00000 cost 10319 d (-2,2) s (0,0) best 0/0 low 00
     seen     151404fc99000000 tag 21 index 1 last 0 valid 1 status 00000 cost 10212 d (-2,2) s (0,0) best 0/0 low 00

On e10d0d1's testbench every run passed with it. The reader's resend after
a fill reset draws no new plan, which moved that run's random sequence, and
the edge-row rounds no longer met the extra write. Commit 96dd330 makes the
reader start afresh from its plans after a fill reset, as before, and the
hand-made fault fails ``reset_fill`` again. The catch rests on that run's
draws, and no test aims at it.

PU9 repeated PU8 on commit 96dd330, and PU10 ran the same groups for
``cervera_me_l8``, side by side with ``SIGNOFF_CORES=2`` each. Both passed
every group. At 16 lanes the default draw caught 28 of 30 and 20 of 20,
with mutant 90 caught by ``reset_fill +seed=9`` and 18 and 31 surviving as
in PU8. At 8 lanes it caught 30 of 30 and 20 of 20. Both reached 100% of
the RTL's lines and branches. The mutants table names the new run as the
catching run for 39 of the 16-lane block's 48 caught mutants and 37 of the
derivative's 50.

.. code-block:: text

   cervera_me     PASS  bench 16 of 16, 2042 s; coverage 3 of 3; mutants 2 of 2, 2441 s
   cervera_me_l8  PASS  bench 16 of 16, 2166 s; coverage 3 of 3; mutants 2 of 2, 2395 s
   cervera_me     figures: bench_candidate_cycles=63.77 bench_latency_cycles=89 bench_swap_stall_cycles=969 bench_swap_both_stall_cycles=1834
   cervera_me_l8  figures: bench_candidate_cycles=119.77 bench_latency_cycles=145 bench_swap_stall_cycles=1025 bench_swap_both_stall_cycles=1890

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Before the mend, 16 lanes
     - Before the mend, 8 lanes
     - Mended, 16 lanes
     - Mended, 8 lanes
   * - PU1
     - ``reset_power_up``, starts 1 to 16
     - 6 failed (3, 5, 7, 10, 11, 15)
     - 3 failed (5, 6, 13)
     - 16 passed
     - 16 passed
   * - PU2, PU3
     - ``make bench-random-start``
     - 11 of 24 failed: ``reset_core`` 4, ``reset_handover`` 4, ``reset_power_up`` 3 (starts 3, 5, 7)
     - 10 of 24 failed: 4, 4 and 2 (starts 5, 6)
     - 24 passed
     - 24 passed
   * - PU2
     - ``make bench-random-start-bad``
     -
     -
     - 5 of 5 failed, as required
     - 5 of 5 failed, as required
   * - PU4
     - ``make xcheck``, both resets
     - pass
     - pass
     - pass, 2382 core and 1409 fill samples, 0 unknown, 3 valid results
     - pass, 2550 and 1509 samples, 0 unknown, 3 valid results
   * - PU4
     - ``make xcheck``, core reset alone
     - pass (the miss above)
     - pass (the miss above)
     - pass, 0 unknown, 3 valid results
     - pass, 0 unknown, 3 valid results
   * - PU4
     - ``make xcheck-bad``, both power-ups
     -
     -
     - refused, 8874 and 11503 unknown
     - refused, 8874 and 11503 unknown
   * - PU5
     - four-state check of the synthesized netlist, both resets
     - pass
     - pass
     - pass, 2382 core and 1409 fill samples, 0 unknown
     - pass, 2550 and 1509 samples, 0 unknown
   * - PU5
     - the same, core reset alone
     - fail, 6423 unknown, 1 of 1024 beats taken, no result
     - fail, 6422 unknown, 1 of 1024 beats taken, no result
     - pass, 0 unknown, 3 valid results
     - pass, 0 unknown, 3 valid results
   * - PU6
     - four-state check of the routed netlist, both power-ups
     -
     -
     - pass, 0 unknown, 3 valid results
     - pass, 0 unknown, 3 valid results
   * - PU6
     - the same with the short core reset, both power-ups
     -
     -
     - refused, 11263 and 11503 unknown
     - refused, 11263 and 11503 unknown
   * - PU9, PU10
     - the sign-off command's function groups
     -
     -
     - pass, 100% of lines and branches, mutants 28/30 and 20/20
     - pass, 100% of lines and branches, mutants 30/30 and 20/20
   * - PU7
     - twelve runs from zeros
     - ``reset_core`` and ``reset_handover`` failed
     - ``reset_core`` and ``reset_handover`` failed
     - 12 passed
     - 12 passed

Not run
-------

The sign-off command's gate-level runs, and its other groups, were not run
on either RTL, and no function group ran on the RTL before the mend. The
review draws (seeds 2 to 4) and the eight-lane draws other than the default
were not repeated. ``make xcheck-netlist`` and ``xcheck-netlist-bad`` did
not run as targets (PU6 took their steps by hand), and the scan shift did
not run. PU8's report was overwritten by PU9, and only its log remains. The
catch of control mutant 90 rests on ``reset_fill``'s draws, and the
four-state check of the RTL cannot see a register that a reset leaves
unknown where an ``if`` tests it.
