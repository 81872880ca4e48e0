Power below release 1.2's (W1 to W15)
======================================

Release 1.3's power goal is 111.98 mW, release 1.2's figure, and run SO10
read 112.97 mW on release 1.3's layout (record *Release 1.3 (SO10)*). Its
clock power was 4.80 mW against release 1.2's 3.15 mW. The runs below try
three other structures of the tree and two ways of spending slack on power.
Each starts from release 1.3's placement (the flow up to ``8_scan`` at
commit 6e4622a equals SO10's database) and changes only the settings named
in its row, in a scratch copy of the repository. No run here changed the
RTL, the testbench, the floorplan or the constraints.

How the runs were judged
------------------------

A sign-off power check simulates the workload on the layout's own netlist
and takes about 35 minutes. Between runs we judged power with
``make power-estimate`` (``scripts/power_estimate.tcl``): the same TT
libraries, the same port loads and the activity of SO10's workload by pin
name, with each clock gate that SO10 did not have taking the activity of
the gate that it copies, and the limits' fixed 54.0 mW for the macros. The
script was committed at abbba90; the figures below were made with its
first, uncommitted version, which read the same files and gave the same
figures on SO10's and W14's routed databases. On SO10's routed database with extraction it
reads 113.20 mW where SO10's power check read 112.97 mW. The tables give
each run's estimate against SO10's layout at the same stage and with the
same parasitics, so the difference is what the run changed:

======================  ==============  ===================
SO10's layout           cells (mW)      parasitics
======================  ==============  ===================
after the tree stage    59.422          placement estimate
after global route      59.340          placement estimate
routed                  59.204          extraction
======================  ==============  ===================

Arrivals and slews are the registers' clock pins at SS_aged on placement
estimates after the tree stage (global-route estimates where marked), from
a scratch script that reads the same figures as the stage's own report. On
SO10's layout the estimate of a leaf net's slew came within 3% of the
extracted one (304 leaf nets over 30 ps, ratio 0.74 to 1.05, mean 0.97).

Where the power goes
--------------------

The estimate by cell on SO10's tree-stage database:

=========================  ======  ===============
Tree cells                 Cells   Power (mW)
=========================  ======  ===============
gates and gate copies      496     1.815
rib drivers                31      1.472
leaf buffers               68      0.869
early, late and macro      45      0.359
buffers
spine, trunk, side, root   15      0.426
=========================  ======  ===============

A rib net's load is the clock pins that it drives: on the routed layout
``core_clk_rib_2_west_outer_0_clk`` carried 40 to 59 fF of pins and 6.2 fF
of wire. Every gate size from ICGx1 to ICGx5 has a 2.35 fF clock pin
(2.27 fF in LVT, 6.17 fF for the two-row ICGx6p67DC and ICGx8DC), so each
copy costs its rib about 1.5 uW and itself about 1 uW of internal clock
power whether it is enabled or not. The 464 copies and gates of the 33
register gates are what release 1.2's gated subtrees did not have.

What-if swaps on SO10's tree-stage database, with nothing placed again or
timed, bound what each lever can give:

=============================================  ==========
Swap                                           mW
=============================================  ==========
every tree cell SLVT to LVT                    -0.60
every tree cell SLVT to RVT                    -0.80
gates and gate copies only, SLVT to LVT        -0.30
every SLVT logic cell and register to LVT      -0.66
SLVT registers to LVT                          -0.22
copies on one rib merged in pairs (173 fewer)  -0.59
copies on one rib merged in threes (238        -0.71
fewer)
one gate for each gate and rib above           -0.52
buffers in place of its copies (173 gates)
=============================================  ==========

The merges leave the merged gates' slew unrepaired, and no swap was timed.

Larger gate clusters (W1 to W3, W7 to W9)
-----------------------------------------

A gate copy drives at most ``clock_gate_cluster_size`` registers (18 in
SO10).

======  =====================================  =======  ======  ==========  ========
Run     Change                                 Gates    mW      Arrivals    Slew
                                                                (ps)        max (ps)
======  =====================================  =======  ======  ==========  ========
SO10    18 a cluster, SLVT tree                496      --      228 to 253  44.5
W1      36 a cluster, LVT tree                 323      -1.22   261 to 307  89.5
W2      18 a cluster, LVT tree                 496      -0.68   263 to 301  71.3
W3      36 a cluster, SLVT tree                323      -0.80   224 to 264  78.5
W7      24 a cluster, SLVT gates, LVT          399      -0.63   256 to 297  82.2
        buffers
W8      as W7, sizing tolerance 2 ps           399      -0.69   257 to 296  81.7
W9      18 a cluster, SLVT gates, LVT          496      -0.28   257 to 291  63.6
        buffers, tolerance 2 ps
======  =====================================  =======  ======  ==========  ========

The gates can't drive the larger clusters within the slew that the sizing
allows. ICGx5 is the largest single-row gate. In W1 (LVT) it reached 64 to
90 ps at 28 to 36 registers. In W7 and W8 (SLVT) it reached up to 50 ps at
20 to 27 registers where its cluster spread over 20 um or more, against
42 ps for the sizing and 60 ps as the limit; their worst leaves, an ICGx3
at 82 ps and an ICGx4 at 73 ps, were cells that the sizing left as they
were because no size met 42 ps, a fault of the stage that commit 8b03948
mended later (below). The clusters are cut by x inside a rib segment, so a
gate with few registers in a segment gets clusters the height of the
segment's band. A two-row gate has 2.6 times the clock pin, so it costs as
much as two copies. W8's 24-register SLVT clusters also gained less than
the 18-register LVT ones of W10 below (-0.69 against -0.78 mW after the tree
stage, both with LVT buffers and a tolerance of 2 ps), so the LVT runs keep
the clusters at 18 to 20.

Gates at the ribs (W4 to W6)
----------------------------

With ``clock_gate_level rib`` (commit 4eddb0f) each register gate has one
copy for each rib segment, on the spine beside the rib driver, above leaf
buffers of its own. The gated registers still see six stages.

======  ===================================  =======  ======  ==========
Run     Change                               Gates    mW      Arrivals
                                                              (ps)
======  ===================================  =======  ======  ==========
W4      gates at the ribs, LVT tree          212      +0.27   256 to 342
W5      gates at the ribs, SLVT tree         212      -0.15   218 to 288
W6      gates at the ribs, SLVT gates, LVT   212      +0.11   249 to 328
        buffers
======  ===================================  =======  ======  ==========

In W5 the tree cells drew 4.57 mW against SO10's 4.94 mW, but the 456 leaf
buffers below the gates spent 0.61 mW of internal power while enabled,
about what the copies' clock pins had cost, and the segment gates' clock
pins moved to the spine nets (their switching rose from 0.09 to 0.41 mW).
The arrivals spread over 70 ps, which the flow's setup repair paid for in
the logic. This structure gave nothing, and we left it.

LVT tree and slack spent on power (W10 to W15)
----------------------------------------------

Three settings spend slack for power:

* LVT tree cells (settings only). The spec's reason for SLVT, 80 ps less
  latency at SS_aged, was measured on the builder's trees; here the tree
  came out about 40 ps later.
* ``clock_balance_tolerance`` (commit 6bf6dda): each tree cell takes the
  smallest size within that many ps of the best balance.
* ``vt_recovery_margin`` (commit 4a24a83): at global route, every SLVT cell
  off the clock network whose output keeps that much setup slack as LVT
  takes its LVT twin, same footprint. The tool's own ``repair_timing
  -recover_power`` changed no cell here at setup margins of 0, 5, 12 and
  25 ps.

From W11 on the gates may take an SLVT ICGx4 or ICGx5 where no LVT size
drives its cluster within the slew limit, and from W14 a cell for which no
size keeps the slew within the limit takes the size with the least slew
(commit 8b03948; before it, such a cell kept its size, and 29 gates of W11
stayed over 42 ps on global routes, 4 of them at 55 to 66 ps, where the
commit's message says all 29 were).

======  ===================================  =======  ==============  =========  =========  ==========
Run     Change                               Gates    mW (stage)      Setup      Slew       Arrivals
                                                                      (ps)       max (ps)   (ps)
======  ===================================  =======  ==============  =========  =========  ==========
SO10    as released                          496      --              +18.8 gr   43.4 gr    228 to 254
W10     LVT tree, 18 a cluster,              496      -0.85 (gr)      +13.2 gr   65.1 gr    263 to 300
        tolerance 2, Vt margin 40 ps
W11     as W10, SLVT gates allowed           496      -0.77 (gr)      +19.0 gr   66.2 gr    263 to 300
W12     as W11, 20 a cluster                 458      -0.89 (gr)      +14.9 gr   68.3 gr    261 to 299
W13     as W11, rib and spine drivers start  496      -0.56 (gr)      +16.9 gr   65.4 gr    257 to 305
        at BUFx12f and BUFx16f
W14     as W12, least-slew size              458      -0.60 (routed)  +22.0      61.5 gr    262 to 293
W15     as W14, tolerance 4 ps               458      -0.52 (routed)  +15.9      60.6 gr    268 to 294
======  ===================================  =======  ==============  =========  =========  ==========

(gr: on global routes; W14's and W15's setup is the flow's routed figure,
against SO10's +24.4 ps, whose sign-off figure was +27.9 ps.)

At margins below 40 ps the threshold swaps cost more than they gave: on
W12's global routes, 30 ps swapped 1,319 cells more for 0.08 mW and took
the worst slack from +14.9 to +11.9 ps, and 25 ps 1,798 cells for 0.12 mW
and +8.4 ps, since an LVT twin's input pin changes the delay of its
driver's other loads. One step smaller for each cell with 40 ps of slack
gave 0.11 mW and took setup to -3.0 ps with 298 more slew violations.

W14 is the best layout of these. The routed estimate takes 0.60 mW from
SO10's, where the tree-stage estimate had promised 0.75 mW. Its leaf slews
stay over the 42 ps that the sizing aims at (61.5 ps on global routes at
worst, over the 60 ps limit; it was not measured after extraction), and
no own check ran on it. Its sign-off power check is in the next section.

W14's sign-off power (WP14)
---------------------------

WP14 is ``signoff run signoff/cervera_me.toml --only power -j 4`` in W14's
scratch copy, on its routed DEF, GDS and netlist. It simulated the workload
on W14's netlist and passed its four items:

.. code-block:: text

   PASS  power        4 of 4 items passed, 489 s
   figures: power_mw=112.35

==============  ============  ============  ============
Figure (mW)     Release 1.2   SO10          WP14 (W14)
                (SO9)
==============  ============  ============  ============
power           111.64        112.97        112.35
clock           3.15          4.80          4.00
sequential      7.47          7.29          7.51
combinational   10.97         10.84         10.80
macros          90.06         90.04         90.04
==============  ============  ============  ============

The estimate had given 112.60 mW, and 112.36 mW once SO10's difference
between estimate and check (0.24 mW) is taken off. The LVT tree took
0.80 mW from the clock and gave 0.22 mW back in the registers, whose clock
pins see slower edges. No other group of the sign-off command ran on W14,
so its timing, clocks and electrical figures are the flow's own only.

What limits it
--------------

Every register of ``core_clk`` sees six stages (design review H1), with at
most 60 buffers above the leaves. A gate then has to stand at the leaves,
one copy for each cluster, or at the ribs above leaf buffers of its own.
At the leaves a copy's clock pin and internal clock power cost about
2.6 uW on every edge, and one ICGx5 drives no more than about 20 registers
within the slew limit. At the ribs the leaf buffers below the gate cost
about as much while enabled, and the seven busiest gates, with 2,669
registers, pass 43 to 60% of the clock's edges in the workload. Release 1.2's gated subtrees
toggled only while enabled because they were deeper, with their registers
seeing seven or eight stages, which H1 rules out. Spending slack took
0.6 mW at best, against the 0.99 mW missing, and took setup at the routed
layout from +24.4 to +22.0 ps.

Release 1.3 keeps SO10's layout. W14's settings are not adopted: they miss
the goal as well (112.35 mW in WP14), and they take 2.4 ps of setup at
the routed layout and about 40 ps of latency.
The settings stay in the flow at their SO10 values, so ``make`` still
builds SO10's layout (W0 below).

W0: the settings at SO10's values
---------------------------------

At commit 8b03948, with every new setting at its SO10 value, the tree
stage at 8 threads wrote a database byte for byte equal to SO10's
``9_cts.odb``.
