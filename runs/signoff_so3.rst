Whole sign-off from a clean clone (SO3)
=======================================

SO3 is ``make signoff SIGNOFF_FLAGS="-j 6 --record"`` in a fresh clone of
commit 1d805f4, with ``build/`` linked to an empty folder. It built the aged
view, synthesized, ran every layout stage to the GDS, ran all 19 own checks
with their damaged inputs, wrote the hand-off views and then ran the whole
sign-off command on the revised locked limits. The layout is run D14's: the
clone's final DEF and routed netlist are byte for byte those of the D14
database. It took 2,513 s, 19 minutes to the sign-off command and 23 minutes
in it, and ended in

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        36 of 36 items passed, 475 s
   PASS  clocks       16 of 16 items passed, 1215 s
   PASS  ir           2 of 2 items passed, 1154 s
   PASS  drc          3 of 3 items passed, 1248 s
         note: the deck ran on 50 of the die's 247 windows; --seed draws others
         note: 21285 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1371 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cervera_me: 29 passed; not applicable: frozen, antenna, levels, faults, record
   make signoff exit 0 after 2513 s

The own checks printed, among their other lines:

.. code-block:: text

   ok    SS_aged func: 8872 clock pins (7796 sinks), worst slew 38.2 ps at clkbuf_0__009086_/A, limit 60 ps
   descents below M6 above the leaves: 678, of them 0 via stacks and 678 with planar wire
   planar clock wire below M6 above the leaves: 18.09 um in 156 nets (M2 2.35, M3 8.42, M4 2.54, M5 4.77), 18.09 um of it within 1.0 um of a pin
   open  18.09 um of planar clock wire below M6 at pins is an open item, listed in signoff/pending as clock_wire_below_m6
   ok    SLVT share 16.5% at most 28%
   model_check: PASS
   own-checks: 19 passed

Against SO2 the layout has the clock pins on M6 and M7, the moved M5 and M6
tracks and the tree cells on the aligned columns of run D14. The tree builder
chose SLVT buffers there, so the tree is smaller and faster, and the slack
grew by 13.8 ps. The rebuilt group now holds the committed LEF abstract and
models to the ones just built, and the goals group holds the die to the
frozen outline. The revised limits also put the fill port's budget entry
first, so that ``fill_t*`` is held to 680 ps. Before the layout changed, an
``--only sdc`` run on the D10 layout with the revised limits passed 23 of 23
items in 518 s, so the SDC's 680 ps already matched it.

============================  ============  ============
Figure                        SO2           SO3
============================  ============  ============
setup slack (all modes)       +20.0 ps      +33.8 ps
hold slack (all modes)        +7.4 ps       +7.4 ps
setup slack, shift mode       +546 ps       +551 ps
static drop, VDD, VSS         1.67%, 1.38%  1.67%, 1.38%
DRC markers outside stock     0             0
power (workload, estimate)    113.6 mW      113.1 mW
placed cells                  73,922        69,936
cell area                     9,547.8 um2   9,300.4 um2
utilization                   68.4%         67.3%
signal wire                   403,282 um    396,458 um
clock latency (SS_aged)       294 ps        212 ps
clock skew                    13.9 ps       21.3 ps
port skew (core_clk)          5.3 ps        7.8 ps
planar clock wire below M6    43.8 um       18.09 um
============================  ============  ============

The die is 24,257.3 um2 against the goal of 24,258 um2, and the synthesized
netlist has 49,461 cells against the planned 85,000. Mutants 18 and 30
survive as in SO2, for the reasons given there, and 28 of 30 general and 20
of 20 control mutants are caught. Lines and branches are covered in full.

The power and IR figures rest on the SRAMs' typical-only views and are
estimates. The lvs group traces metal and vias to the cells' pins and
extracts no device, since the kit has no LVS deck. The crossings group lists
the reset's shift-mode entry as given with a reason, not verified.

DRC on further windows (DR2 to DR5)
-----------------------------------

The deck checks 50 of the die's 247 windows of 10 um in each run. Four more
runs of ``signoff run signoff/cervera_me.toml --only drc --seed N -j 2``, each
with its own ``--out``, checked the GDS of D14 (the same DEF as SO3's) on
other draws. Each passed, with no marker outside the stock rules:

=====  =======  ========================  =============  ========
Run    Seed     Windows                   Stock markers  Outside
=====  =======  ========================  =============  ========
DR2    2        50 of 247                 20,047         0
DR3    3        50 of 247                 20,879         0
DR4    4        50 of 247                 22,176         0
DR5    5        50 of 247                 21,170         0
=====  =======  ========================  =============  ========

The command does not say which windows a seed draws, so we cannot tell how
many of the 247 the five draws (SO3's and DR2 to DR5) covered together; at
most 250 window checks were made, and windows may repeat between draws.

Release bars (SR1)
------------------

After SO3, ``signoff run signoff/cervera_me.toml --release -j 6`` ran once
in the same clone, with its own ``--out``, on the same build. It took
1,546 s, found nothing open among the command's own items, held the run's
figures to runs/signoff.csv as recorded by SO3, and ended in

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cervera_me: 30 passed; not applicable: frozen, antenna, levels, faults

Its other figures equal SO3's. The project's own open row in
``signoff/pending`` (``clock_wire_below_m6``) is not one of the command's
items, so the release bars do not judge it, and it stays open.

Not run in SO3: a top routed to the LEF abstract, and the TT model against
flat timing.
