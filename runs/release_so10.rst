Release 1.3 (SO10)
==================

SO10 is ``make signoff SIGNOFF_FLAGS="-j 6 --record"`` on a clean clone of
commit 1d4990c, whose layout is run T12's (record *Planned clock tree and
hold at its cause (T1 to T12)*). It rebuilt the design from synthesis to
GDS at 8 threads, and the flow's reports matched T12's line for line
(global route +18.8 ps setup, +6.0 ps hold; routed +24.4 ps, +3.0 ps, no
router marker).

It stopped in the own checks. ``make layout-checks-bad-input`` damages the
routed DEF and expects each layout check to fail, but its clock-slew and
clock-layer damages looked for release 1.2's tree names (``clkbuf_leaf_*``,
``clknet_0_core_clk``) and found nothing to change:

.. code-block:: text

   bad_layout: clock-slew: nothing to change in build/pnr/final.def

Commit e2e71b7 points them at the planned tree (every ``core_clk_*`` and
``fill_clk_*`` tree buffer made a BUFx2, then 311.7 ps of clock slew, and
``core_clk_root_clk`` moved to M4, then 83.7 um of clock wire away from
pins), and ``make signoff`` ran again in the same clone and build. No
layout stage ran again, since none of their inputs changed. Every own check
passed, and each damaged input was refused.

The sign-off command then passed 29 checks and failed one:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  goals        7 of 8 items passed
           fail power_mw: 112.97 (at most 111.98)
   PASS  faults       3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cervera_me (not signed off): 29 passed; failed: goals

The power goal was listed in ``tb/pending``, but under the project's own
key (``goals:power_mw``) rather than the command's
(``cervera_me:goals:power_mw``), so the command did not take it as open.
Commit e88f0da mends the key. A run of the power and goals groups alone
on SO10's build with it (SO10c) marks the item as open:

.. code-block:: text

   fail power_mw: 112.97 (at most 111.98) [open: 112.97 mW against release 1.2's 111.98 mW ...]

That partial run errs on the other four goals, whose figures come from
groups it did not run, so it is no verdict. With the key mended the power
goal is the only failing item of SO10 and it is on the pending list, so a
whole run would give SIGNOFF OPEN: release 1.3 is not signed off. No whole
run was made after e88f0da. The timing-group run on the same layout before SO10 (SL3)
and SO10 agree on every figure below.

=========================  ============  ============  =========================
Figure                     Release 1.2   Release 1.3   Note
                           (SO9)         (SO10)
=========================  ============  ============  =========================
setup at SS_aged           +25.0 ps      +27.9 ps      goal at least +25.0 ps
hold at FF                 +6.7 ps       +6.0 ps
clock latency              218.7 ps      212.4 ps
clock skew                 19.3 ps       20.7 ps       goal at most 25 ps
port skew                  7.5 ps        10.4 ps       goal at most 30 ps
clock slew (TT)            33.0 ps       29.1 ps
hold insertions            6,642         1,160         own check, at most 1,500
buffers above the leaves   122           58            own check, at most 60
stages to a register       7 or 8, 5     6, 10         core_clk, fill_clk
clock wire below M6        26.99 um      22.46 um      open, limit 0
power at TT                111.64 mW     112.97 mW     goal below 111.98 mW,
                                                       missed
clock power                3.15 mW       4.80 mW
cell area                  9,155.4 um2   8,972.6 um2   goal below 9,155 um2
placed cells               67,912        64,497
utilization                66.6%         65.8%
IR drop                    1.63%         1.63%         estimate
mutants                    28/30, 20/20  28/30, 20/20
=========================  ============  ============  =========================

Hold insertions by place, from ``make hold-insertion-check`` on the routed
DEF (release 1.2's by the same count, from its routed DEF):

==================  ============  ============
Place               Release 1.2   Release 1.3
==================  ============  ============
bank write pins     58            7
bank read pins      0             0
block queue pins    0             0
scan links          990           261
elsewhere           5,594         892
==================  ============  ============

Counted back through logic to the flops that feed them, 683 of release
1.2's insertions fed bank write pins and 309 bank read pins. In release 1.3
the "elsewhere" class is mostly the input ports' capture pins (384 pins),
which the port budgets ask for, and the fill port's scan links take about
150 of the 261 for ``fill_clk``'s 40 ps of hold uncertainty.

The power goal is missed by 0.99 mW. Clock power rose by 1.65 mW, because
the 419 copies of the register gates toggle their clock pins every cycle,
where release 1.2's gated subtrees toggled only when enabled; the fewer
hold cells and the smaller cell area saved less than that. Fewer and larger
gate clusters, which would cut the copies, were not tried, and neither was
a gate above each rib segment's gated leaves, which would keep the stages
equal with one more buffer a segment. The utilization of 65.8% is too
close to 66% for a smaller 3:2 outline.

Not run: no review draw of the mutants with other seeds on release 1.3, no
release bars (``signoff run --release``), which need nothing open.

Later: both kinds of tree were tried after SO10, with an LVT tree and
slack spent on power (record *Power below release 1.2's (W1 to W15)*), and
the mutant draws with seeds 2 to 4 and the release bars ran on SO11's build
(record *Release 1.3, whole run with the power goal open (SO11)*).
