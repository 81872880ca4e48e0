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

Clock skew goal (L15 to L17)
----------------------------

These runs take the derivative's clock skew from 36.9 to 21.0 ps at SS_aged
against its goal of 25 ps. Each is ``make l8-gds THREADS=6`` from the
working copy, and L17 is the committed state. We read every layout by the
``core_clk`` register arrivals on extracted parasitics of the routed DEF,
grouped by rib driver, at each corner. The sign-off figure is the spread of
the arrivals without OCV, and we take each pin's arrival halfway between
its late and early one. Read that way, L14 gives 36.9, 29.3 and 26.2 ps, as
LS1 did, and L15 and L17 give what LS2 and LS3 read to 0.1 ps. The segment
figures below are mean late arrivals at SS_aged, the tree stage's own
measure, and on L14 its placement estimates came within 3 ps of them.

On L14 the six halves of the west outer segments of ribs 1 to 3 came at
246.9 to 251.1 ps, where the median segment came at about 236 ps. Their
spine driver, a BUFx12f, fed seven rib drivers and took 34 to 37 ps to
their inputs, against 29 to 33 ps on the upper spines. Each rib driver
then fed 23 to 28 leaf cells and took 46 to 49 ps to them, against 35 to 43
ps for segments of 12 to 21 leaf cells. L12's cut in three gained little,
we think because it hung ten rib drivers on that same spine driver. The early end
was rib 0's two small segments: the west inner one (28 registers), whose
spine driver legalization had put beside its rib driver, and the east outer
one (26 registers on two leaf buffers), whose rib driver had almost no
load.

==================================  ==========  ==========  ==========  ==========
Figure                              L14         L15         L16         L17
==================================  ==========  ==========  ==========  ==========
clock skew, SS_aged                 36.9 ps     25.4 ps     25.7 ps     21.0 ps
clock skew, TT                      29.3 ps     21.6 ps     20.4 ps     15.1 ps
clock skew, FF                      26.2 ps     19.8 ps     19.4 ps     14.5 ps
earliest, latest (SS_aged)          194.3,      199.1,      193.8,      195.0,
                                    231.1 ps    224.5 ps    219.4 ps    216.0 ps
setup, hold (final)                 +28.8,      +30.6,      +23.3,      +21.8,
                                    +4.4 ps     +5.2 ps     +3.6 ps     +4.1 ps
clock slew check, SS_aged           59.3 ps     61.3 ps     61.2 ps     59.8 ps
buffers above the leaves            54          59          59          59
router markers                      0           0           0           0
==================================  ==========  ==========  ==========  ==========

L15 cut the west outer segments of ribs 1 to 3 in parts of at most 250
registers, which makes three of each, and split their spine into bands of
at most four rib drivers (ribs 0 and 1, rib 2, rib 3), each band on a
spine driver of its own. It also placed the west inner lower spine driver
north of the queue by rib 3's driver. The crowded segments came at 230.6
to 235.8 ps and rib 0's west inner segment 7 ps later, but the spread
stayed at 25.4 ps (LS2, ``--only clocks,goals``, read 0.025391 against
0.025). Its late end had become rib 3's east inner segment, whose spine
driver stood beside rib 0's under list 1's row, 38 um from its own rib
driver. L15 also failed the clock slew check:

.. code-block:: text

   FAIL  SS_aged func: 6982 clock pins (5924 sinks), worst slew 61.3 ps at
   u_block.u_engine.u_sad.g_store_0_.u_store_gate.u_icg_copy_3/CLK, limit 60 ps
         over the limit: 11, first {core_clk_4_east_inner_0_leaf_238/A 60.2} ...

All 11 pins hang on rib 4's east inner segment (354 registers on 24 leaf
cells). L14 had that segment too, so its margin there had been under 1 ps.

L16 also moved both east lower spine drivers north of list 1's row. Rib 3's
east inner segment came 5 ps earlier, but the east outer driver left rib 0's
east outer segment on a long wire from a driver that the sizing could not
slow, and with the east side driver now nearer the trunk that segment came
6 ps earlier (212.3 ps). The spread rose to 25.7 ps and the slew check
still failed (61.2 ps).

L17 keeps the east inner spine driver north of the row and leaves the east
outer one to legalization. A segment of fewer than three leaf cells now
joins its nearest neighbour, as one of fewer than 18 registers already
did, so rib 0's east outer registers hang on the east inner segment. A
segment above 350 registers is cut, which halves rib 4's east inner
segment. The trees keep six stages to every ``core_clk`` register and 59
buffers above the leaves.

===========================================  ================  ================
Segment, mean arrival (SS_aged)              L14               L17
===========================================  ================  ================
ribs 1 to 3, west outer                      246.9 to 251.1    227.7 to 233.0
rib 3, east inner                            241.1             231.9
rib 4, east inner                            239.7             225.0, 224.2
rib 0, west inner (28 registers)             218.6             222.5
rib 0, east outer (26 registers)             216.7             joined to rib 0
                                                               east inner,
                                                               230.2
rib 3, east outer                            236.4             219.3
rib 7, east and west inner (north strip)     222.1, 224.7      221.9, 224.3
===========================================  ================  ================

The early end of L17 is rib 3's east outer segment, which its spine driver
now feeds alone from beside it, and the north rib. The north side driver
drives one spine driver, and a probe of the tree stage on L15 put its
registers 8 ps or more ahead of the median at every size of that driver.
The late end is rib 3's west outer and east inner segments. Setup at the
final stage fell from +28.8 to +21.8 ps, and we did not trace which paths
lost it.

Sign-off on L17
---------------

``signoff run signoff/cervera_me_l8.toml --only clocks,slack,electrical -j 6``
(LS3) and ``--only clocks,goals`` (LS4) on L17:

=============  ======  ==================================================
Group          Result  Figures
=============  ======  ==================================================
clocks         pass    16 of 16, clock skew 21.0 ps (SS_aged), port skew
                       12.5 ps, clock slew 34.8 ps at TT
slack          pass    36 of 36, setup +28.6 ps (SS_aged), hold +6.7 ps
                       (FF)
electrical     pass    13 of 13, worst slew 90.6 ps at SS_aged (limit 120)
goals          error   2 of 5, clock skew and port skew pass
=============  ======  ==================================================

.. code-block:: text

   pass clock_skew_ns: 0.021006 (at most 0.025)
   pass port_skew_ns: 0.012528 (at most 0.03)
   error bench_candidate_cycles: this run measured no figure bench_candidate_cycles
   error bench_latency_cycles: this run measured no figure bench_latency_cycles
   error die_area_um2: this run measured no figure die_area_um2

The three errors are figures of groups that LS4 did not run, so those
goals are unjudged rather than missed.

``make l8-layout-checks l8-route-gate`` passes on L17: clock slew 59.8 ps at
SS_aged on ``fill_clk_leaf_413/A`` (52.3 at TT, 50.6 at FF), every register
and bank pin at its planned stage count, 59 buffers above the leaves (limit
60), 1,156 hold insertions, 16.7% SLVT and 67.2% utilization, and the routed
layout gate reads no marker, no unrouted net, +21.8 ps setup and +4.1 ps
hold. ``make l8-equiv-final`` proves L17's routed netlist equal to the RTL.
The committed scripts rebuild L17 byte for byte (``12_final.odb`` md5
f2b816d026bced0f334fb34ec8b2165b). The tree stage's new settings default
to the old behaviour, and ``make gds THREADS=8`` on a clone still gives
``build/pnr/12_final.odb`` with md5 e3c4d45f9e0c23fd9dab3b40f290e457.

Not checked on L17
------------------

The placement, grid, routing, macros, power, ir, DRC, LVS, function, logic
and bench groups did not run, so the bench goals stay unjudged. Of the
layout checks only the clock slew check ran on L15 and L16, and of the two
only L15 went through the sign-off command (LS2). L14's slew figure is that
of its own record, not of the rebuild. The clock slew check holds by 0.2 ps on a
``fill_clk`` leaf that these runs did not change, and the tree has one
buffer above the leaves to spare, so any further segment cut needs a
buffer taken elsewhere. The 16-lane layout's own checks were not run
again.
