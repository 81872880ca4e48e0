Eight-lane closure (L11 to L14)
===============================

These runs close the first layout of the frozen eight-lane RTL and outline
(run L11, core 165.78 by 110.70 um) on four items: the clock slew on list
1's root branch, one router marker, one hold miss and the derivative's clock
skew goal of 25 ps. Every run is ``make l8-gds THREADS=6`` from the working
copy, and L14 is the committed state. The 16-lane stages read the same
scripts, and ``make gds THREADS=8`` on a clone still gives
``build/pnr/12_final.odb`` with md5 e3c4d45f9e0c23fd9dab3b40f290e457.

==========================  ==========  ==========  ==========  ==========
Figure                      L11         L12         L13         L14
==========================  ==========  ==========  ==========  ==========
setup, hold (final)         +23.8, -0.6 +26.4, +4.2 +29.8, +4.7 +28.8, +4.4
router markers              1           0           0           0
tree pins over 60 ps        2           5           16          0
hold pads at global route   1,070       1,244       1,228       1,225
utilization                 68%         68%         68%         68%
clock skew (sign-off)       34.2 ps     35.7 ps                 36.9 ps
port skew (sign-off)        24.1 ps     17.7 ps                 13.5 ps
==========================  ==========  ==========  ==========  ==========

L12 carried every fix below with list 1's bank gates as ICGx8DC on one
early driver, and its segments cut in three above 300 registers. L13 took
ICGx5 gates instead, and L14 split each early driver in two and dropped the
finer cut. The tree pins over 60 ps are those of the final timing report
at SS_aged.

Clock slew on list 1's root branch
----------------------------------

In L11 each root net fed the trunk driver, list 0's early driver and list
1's early driver at (124.5, 8.0) in the south strip. That made it 184 um of
M6 and M7, and the far load saw the slew of the whole net:

.. code-block:: text

   core_clk_early_win1/A                  60.00   70.22  -10.22 (VIOLATED)
   fill_clk_early_win1/A                  60.00   62.50   -2.50 (VIOLATED)

The final report is right. ``make l8-clock-slew-check`` read 46.5 ps at
most because it timed no wires at all: OpenROAD's ``extract_parasitics``
keeps the result in the database, and the timer sees it only once it is
written and read back as SPEF. The check read 15.7 ps at every load of the
root net, the root buffer's own output included. With the SPEF read back,
the same check reads 78.3 ps on ``core_clk_early_win1/A``, and the sign-off
command's own SPEF gives the same figure. The sign-off command did not
catch it either. Its clocks group judges the registers' clock pins at TT
(35.2 ps on L11), and its electrical group holds the tree to Liberty's 120
ps. The check now reads the SPEF back. On the 16-lane layout it then reads
59.0 ps at SS_aged, 51.3 at TT and 50.1 at FF, still under 60.

The fix is in the tree plan. A repeater by the trunk driver at (98.0, 52.0)
now takes list 1's branch for each clock. List 1's bank gates drive their
pins themselves, as the queue's gate does, so every bank pin keeps its
four stages (root, repeater, early driver, gate). In L12 the gates were
ICGx8DC on one early driver. Their 5.9 fF clock inputs, against 2.2 fF for
the ICGx3, put 60.1 to 62.3 ps on the far gates of the 72 um early net. In
L13 ICGx5 gates kept the early net light, but drove the 25 fF pin at 63.9
ps. L14 keeps the ICGx8DC and gives each clock two early drivers, at x =
102.5 and 146.5 um, each for its four nearest banks.

========================================  ================  ================
Net: wire, worst load slew (SS_aged)      L11               L14
========================================  ================  ================
``core_clk`` root net                     184 um, 70.2 ps   113 um, 35.4 ps
``fill_clk`` root net                     180 um, 62.5 ps   110 um, 30.6 ps
repeater nets (both clocks)                                 92 um, 40.8 ps
list 1's early nets                       73 um, one each   29 to 34 um,
                                                            four, 35.2 ps
list 1's gate outputs (bank pins)                           40.7 ps
list 1's bank pins, arrival               161.7 to 165.8    155.3 to 162.7
========================================  ================  ================

The buffers above the leaves rose from 51 to 54 (limit 60), since the pin
buffers were leaf cells. List 1's banks still lead the registers by over
50 ps at SS_aged.

Router marker
-------------

The marker lay between the M5 keep-out at the east pin edge of list 1's
bank 6 (``R180``) and a VDD strap in the channel beyond it:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VDD obstruction:
       bbox = (154.6300, 11.8800) - (154.6920, 45.4800) on Layer M5

The keep-out reaches 50 nm past the bank edge (154.58 um) to 154.63 um,
and the 120 nm strap starts at 154.692 um. M5's spacing table asks 72 nm
next to a wire wider than 25 nm, so the 62 nm gap is a marker. The detailed
route stage does not report it, and the final stage's check does. The
global route stage already stopped on a strap across a keep-out. It now
also cuts a keep-out short where a strap lies within the layer's spacing
of it. In L14 it cut one (``grt: 16 bank pin edges kept free of M5, 1 cut
short beside a strap``), and the final check finds no marker.

Hold
----

The miss in L11 was the first link of scan chain 7, from ``scan_in[7]``
on the west edge through two buffers to
``u_surface.denominator_q[15]`` 85 um away. Chains start in the segment
with the latest clock, so this capture pin is clocked late against the
input's budget. The path held by +10.0 ps on the global routes and missed
by 0.6 ps extracted, because the long wire's delay fell by 17.8 ps and the
capture clock's by only 7.2 ps. The input ports' pad margin of 10 ps
assumes a loss of 5 ps. Of the 422 port paths compared, the scan ports'
first links lost the most (10.6, 7.1 and 6.9 ps) and no other lost more
than 2.4 ps. The derivative's port margin is now 15 ps. In L14 every port
path holds, and the worst hold is +4.4 ps (``job_data[1]`` to
``u_job.cand_q``).

Port buffers
------------

The sign-off command's electrical group on L11 failed one item:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: fill_tvalid

Setup repair at placement had folded the input buffers of ``fill_tvalid``
and ``fill_tdest`` into the gates behind them. The placement stage now
notes which inputs have a buffer after ``buffer_ports``, and buffers again
any that lost it during repair (``place: 2 input ports buffered again:
fill_tdest fill_tvalid``). The electrical group passes on L12 and L14.

Clock skew
----------

The sign-off figure is the spread of the register arrivals of one clock at
one corner, and ``core_clk`` at SS_aged sets it. On L11 its ends were three
registers and one segment's queue entries:

.. code-block:: text

   197.2 ps  u_engine.orig_addr[0..2], rib 2 west inner, 3 registers
   207.1 ps  next earliest (rib 0 east outer, 26 registers)
   231.4 ps  u_queue.g_entry[3].data_q[227], rib 3 west outer

The three registers were the only ones of rib 2's west inner segment,
which the queue fills, so their rib driver drove one leaf buffer. A
segment of fewer registers than one leaf cluster (18) now joins the
nearest segment of its side, as a gate's few registers already did.

The late end is the crowded west outer segments of ribs 1 to 3, whose
registers are mostly gated (the job port's beats, the queue's entries), so
their rib drivers load up to 27 gate copies of 2.2 fF each. L12 cut them in
three rather than two. Their means moved little against the rest (5.5 to
11.0 ps over the mean of all registers, against 4.2 to 6.9 ps on L11), and
the tree's arrivals, all some 6 ps earlier with the lighter root net,
spread 35.7 ps. L14 keeps the cut in two. A sweep of the rib driver sizes
on L13's tree, on the tree stage's own estimates, shows that sizing cannot
close the gap:

=====================================  ===========  ===========  ===========
Rib driver, mean arrival at SS_aged    BUFx3        BUFx16f      BUFx24
=====================================  ===========  ===========  ===========
rib 0 east outer (26 registers)        219.4 ps     213.8 ps     218.5 ps
rib 7 east inner (180 registers)       273.2 ps     224.5 ps     226.5 ps
rib 2 west outer, first third          309.7 ps     252.4 ps     254.4 ps
rib 3 west outer, first third          308.1 ps     252.6 ps     254.6 ps
=====================================  ===========  ===========  ===========

The early segment cannot be slowed to the median by a smaller driver, the
busy one needs a large driver for its slew, and the late ones gain nothing
from a driver larger than BUFx16f. The spread therefore lies in the wires
and gate copies below the rib drivers and in where the spine drivers stand,
not in the sizes. A probe of the tree stage on L14's placement also showed
that setup repair left the sizes of the probed tree cells as the balance
chose them.

On L14 the late end is unchanged (231.1 ps, the queue's entries in rib 3
west outer), but the early end moved to rib 0's west inner segment (28
registers behind four gate copies, 194.3 ps). With rib 2's three registers
merged away, that segment's spine driver has only two rib drivers left, and
their centroid falls inside the queue, so the driver was legalized at
(80.7, 11.1), next to rib 0's driver, where it stood at (42.7, 30.2) before.
Its registers came 13 ps earlier than on L11. The other corners spread less
but still miss the goal:

=========  ================  ================  ========
Corner     earliest (ps)     latest (ps)       spread
=========  ================  ================  ========
SS_aged    194.3             231.1             36.9 ps
TT         149.0             178.3             29.3 ps
FF         127.4             153.6             26.2 ps
=========  ================  ================  ========

One more trial ran the tree stage alone on L14's placement with every leaf
sized toward the median register arrival rather than the median leaf
delay. The leaves that grew loaded their ribs, and the spread on the
stage's estimates rose from 41.8 to 56.3 ps, so it was dropped. The goal
needs the spine and rib level reworked for the crowded gated segments, for
example gates at the ribs there or spine drivers placed clear of the
queue, which these runs did not try.

Sign-off groups on L14
----------------------

``signoff run signoff/cervera_me_l8.toml --only slack,electrical,clocks,goals,power,ir,routing,antenna,grid,macros,placement -j 6``
took about 10 minutes on L14. Every group passed except goals:

=============  ======  ==================================================
Group          Result  Figures
=============  ======  ==================================================
placement      pass    4 of 4
electrical     pass    13 of 13, worst slew 97 ps at SS_aged (limit 120)
slack          pass    36 of 36, setup +35.8 ps, hold +6.9 ps (FF)
grid           pass    7 of 7
clocks         pass    16 of 16, clock slew 37.6 ps at TT, port skew 13.5
routing        pass    5 of 5
macros         pass    11 of 11
power          pass    4 of 4, 100.5 mW on the workload at TT
ir             pass    2 of 2, VDD 1.64%, VSS 1.66% (limit 2%)
antenna        n/a     the kit has no antenna rules
goals          fail    2 of 5
=============  ======  ==================================================

The goals that failed:

.. code-block:: text

   fail clock_skew_ns: 0.036855 (at most 0.025)
   error bench_candidate_cycles: this run measured no figure bench_candidate_cycles
   error bench_latency_cycles: this run measured no figure bench_latency_cycles

The two bench goals take their figures from the bench group, which was not
in this run, so they are unjudged rather than missed. ``die_area_um2``
(19,565) and ``port_skew_ns`` pass. The static drop is now measured on the
workload and holds 2%, as the floorplan record expected. The layout checks
pass on L14's DEF with the corrected slew check (59.3 ps at SS_aged on
``fill_clk_leaf_404/A``, 0.7 ps inside the limit), every register and bank
pin at its planned stage count, 54 buffers above the leaves, 1,246 hold
insertions, 19.1% SLVT and 67.7% utilization, and the routed layout gate
reads no marker, no unrouted net and +28.8 ps setup and +4.4 ps hold.

Not checked
-----------

The clock skew goal is not met (36.9 ps against 25). The DRC, LVS,
function, logic and bench groups did not run on these layouts, so the bench
goals are unjudged. L13 and the leaf trial were not judged by the sign-off
command, and the rib driver sweep and the leaf trial used the tree stage's
placement estimates, not extracted wires. The corrected slew check passes
L14 and the 16-lane layout with less than 1 ps to spare, so a small change
to either tree may fail it. The 16-lane layout was rebuilt from the final
scripts and is unchanged, but its other checks were not run again.
