Release 1.5, power at its cause (TP15, TP16, SO14)
==================================================

Releases 1.3 and 1.4 drew 112.97 mW in the workload at TT against release
1.2's 111.98 mW, the goal (runs SO10 to SO13). The diagnosis of release
1.4's power (record *Power diagnosis of release 1.4 (PD1)*) found 3.63 mW at
the block queue's clock pin, charged at both edges of every cycle although
the macro is accessed in 1,424 of the workload's 11,258 cycles. Release 1.5
puts the queue's clock behind a clock gate enabled by the registered access
``ram_ce_q``, through the clock gate wrapper with ``scan_en`` as its test
enable (commit 7bcdf2a). In the tree an ICGx8DC takes the place of the
queue's BUFx6f pin buffer on the west side driver, so the pin keeps four
stages (commit 141a6e3). The other changes that the diagnosis derived were
not taken (specification, *Power at its cause*).

Trials
------

The decision rested on the sign-off power check of a layout built from the
changed RTL, not on the derivation. TP15 took the RTL and tree change in a
scratch clone of cb26802 through synthesis, the tree and routing (``make
final``, about five minutes), and ran ``signoff run signoff/cervera_me.toml
--only power,slack,clocks,goals -j 4`` on it. The goals group failed only
on the figures that the groups left out (candidate cycles, latency, die and
cell area), which is what a partial run gives.

TP15 read 22.59 um of clock wire below M6, over release 1.3's 22.46 um and
the release's goal. Counted by descent (``scripts/clock_descents.tcl``),
four buffer outputs above the leaves carried 165 to 279 nm each. At
``core_clk_rib_0_east_inner_0`` the router had gone 252 nm along M4 to reach
M5 beside the M5 strap over the BUFx24's output strip. The tree stage kept
each tree cell's input strip clear of the straps, but not the output. TP16
is TP15's placement with the output strip of every buffer above the leaves
kept clear as well (commit 44956bc), run from the tree stage on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (SO13)
     - TP15
     - TP16
   * - power at TT in the workload (mW)
     - 112.97
     - 109.86
     - 109.90
   * - clock, sequential, combinational, macros (mW)
     - 4.80, 7.29, 10.84, 90.04
     - 4.64, 7.36, 10.98, 86.88
     - 4.64, 7.39, 10.99, 86.88
   * - block queue macro (mW)
     - 3.77
     - 0.60
     -
   * - setup at SS_aged (ps)
     - +27.9
     - +27.1
     - +28.4
   * - hold at FF (ps)
     - +6.0
     - +5.9
     - +5.5
   * - skew, port registers from the mean (ps)
     - 20.7, 10.4
     - 20.4, 10.7
     - 20.3, 11.4
   * - hold insertions
     - 1,160
     - 1,163
     - 1,177
   * - buffers above the leaves, stages to a ``core_clk`` register
     - 58, 6
     - 58, 6
     - 58, 6
   * - clock wire below M6 above the leaves (um, descents)
     - 22.46, 741
     - 22.59, 723
     - 21.55, 724

The power check read 109.86 mW on TP15, under the 111.5 mW that the
change had to reach, so the RTL change landed. The instance table puts the
saving where the diagnosis expected it: the queue macro fell from 3.77 to
0.60 mW, and its gate draws 5.1 uW. The TP15 figures come from
``scripts/power_diagnosis.py`` on TP15's power folder and from the sign-off
report.

The queue's clock pin arrives at 169.7 ps at SS_aged and 90.6 ps at FF on
placement estimates, against 174.9 and 92.9 ps with the buffer, so it
leads the registers' mean by 77 and 42 ps. On TP16 no queue input took a
delay cell, the worst hold at a queue input is +26.5 ps at FF, and the
gate's enable has +351 ps of setup at SS_aged and +111 ps of hold at FF.

Function on the new RTL
-----------------------

The testbench is locked for this release and was not changed.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - MS13
     - mutants, seed 2 (``--seed 2``, lock, design, bench and mutants)
     - 29/30, 19/20, survivors 16 and 103, as release 1.4 (MS10)
   * - MS14
     - mutants, seed 3
     - 28/30, 16/20, survivors 2, 9, 90, 92, 94 and 107, as MS11
   * - MS15
     - mutants, seed 4
     - 26/30, 18/20, survivors 6, 14, 17, 28, 93 and 95, as MS12
   * - PF5
     - ``make proof-sad-enable proof-sad-enable-bad proof-lost-reset
       proof-lost-reset-bad``
     - proofs PASS in 2 and 1 s, covers reached, each damaged input refused

The draws are the same mutants as on release 1.4, since the sign-off
command draws from each expression's own text and the new gate's
expressions were not drawn. No new survivor appeared. MS13 to MS15 and PF5
ran on a clone of cb26802 with the RTL and tree change of 7bcdf2a and
141a6e3, whose RTL is release 1.5's. The default draw, coverage, gate-level
simulation and the rest run in SO14.

Model check
-----------

On TP15 and TP16 ``make model-check`` failed three figures, the hold of
``res_ready`` at each corner (model 92.2 ps at FF, flat timing 86.4 ps).
The worst hold path from ``res_ready`` runs through an AO32x1 whose A1 and
B1 are driven by one net. The timer that writes the models takes the two
inputs as switching together and read 9.1 ps for B1 to Y at FF, and
OpenSTA, the check's flat timer until then, read 14.7 ps. With that timer's
joint-input setting off it read 14.7 ps as well. From release 1.5 the check
times the flat block with the timer that writes the models (commits bcda14d
and fd3af08, ``tools/README.rst``). It then passed on TP16 with every
figure within 2 ps, and ``make model-check-bad`` refused its damaged model
on exactly its two figures. The difference between the two timers is
written in the integration notes.

Sign-off (SO14)
---------------

Run SO14 cloned commit fd3af08 to ``/work/so14``, beside the working copy,
so that the lock group had the locked files to compare, and ran ``make
signoff SIGNOFF_FLAGS="-j 6 --record"`` with an empty build folder in 68
minutes. The routed DEF and database are byte for byte TP16's. All 35 own
checks passed with their damaged inputs failing, the hand-off views were
rebuilt and equal the committed ones, and the sign-off command gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 662 s
   PASS  clocks       16 of 16 items passed, 893 s
   PASS  power        4 of 4 items passed, 1580 s
   PASS  coverage     3 of 3 items passed, 1583 s
   PASS  gatesim      24 of 24 items passed, 1862 s
   PASS  drc          3 of 3 items passed, 1934 s
   PASS  mutants      2 of 2 items passed, 2278 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 472 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cervera_me: 30 passed; not applicable: frozen, antenna, levels, record

The goals group's items:

.. code-block:: text

   goals power_mw 109.9 (at most 111.98)
   goals setup_slack_ns 0.028363 (at least 0.025)
   goals clock_skew_ns 0.02032 (at most 0.025)
   goals port_skew_ns 0.011397 (at most 0.03)
   goals cell_area_um2 9058.1 (at most 9155)

Coverage reached 561 of 561 lines and 178 of 178 branches, and gate-level
simulation passed all 12 runs on both netlists from three random starts
and from all ones. The default draw caught 29 of 30 and 20 of 20. The
command's proof decided mutant 30 equivalent within its time, where CI19's
run of the same draw had left it undecided (28 of 30 there), so 18 is the
one survivor. IR drop read 1.63% on VDD and 1.38% on VSS (estimates), and
the DRC deck found nothing on its 50 windows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (SO10)
     - Release 1.5 (SO14)
   * - power at TT (mW)
     - 112.97
     - 109.90
   * - clock, sequential, combinational, macros (mW)
     - 4.80, 7.29, 10.84, 90.04
     - 4.64, 7.39, 10.99, 86.88
   * - setup at SS_aged, hold at FF (ps)
     - +27.9, +6.0
     - +28.4, +5.5
   * - skew, port registers (ps)
     - 20.7, 10.4
     - 20.3, 11.4
   * - cell area (um2), utilization
     - 8,972.6, 65.8%
     - 9,058.1, 66.2%
   * - synthesized and placed cells
     - 49,256 and 64,497
     - 49,339 and 64,779
   * - hold insertions, buffers above the leaves
     - 1,160, 58
     - 1,177, 58
   * - clock wire below M6 (um, descents)
     - 22.46, 741
     - 21.55, 724

The cell area grew by 85.5 um2, far more than the gate's 0.55 um2. The
synthesized netlist has 83 more cells and the routed one 282 more, since
synthesis and repair start again from the changed RTL. It stays under the
goal of 9,155 um2 and inside the floorplan check's utilization band.

Release bars (SR5)
------------------

Run SR5, ``signoff run signoff/cervera_me.toml --release -j 6`` on SO14's
build in ``/work/so14`` (46 minutes), applied the release bars, which take
no open item, and compared the figures with the ones that SO14 had written
to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 446 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cervera_me: 31 passed; not applicable: frozen, antenna, levels

Its figures equal SO14's. ``make ci`` on a clean clone of 2f1c468, whose
build inputs are fd3af08's, passed all 19 targets in 20 minutes (CI20).

What was not done
-----------------

- Changes b to c4 of the diagnosis were not built. The diagnosis expects
  about 2 mW from c4 and 4.3 mW from c3 in this workload.
- W14's tree settings were not used.
- LANES = 8 stays unscheduled and unverified.
