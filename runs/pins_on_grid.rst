Pins on the kit's track grid (D15, D16)
=======================================

Release 1.0 put the north pins on M5 and ``core_clk`` on M6, on the tracks
that the block moves so that the vias down from the clock trunks line up
(*Clock wire below M6 (D11 to D14)*). Those pins sat 9 nm and 12 nm off the
kit's default grid, while the west pins on M4 and ``fill_clk`` on M7 sat on
it, so no placement of the block in a top with the kit's tracks put every
pin on a track. These runs move every pin to a layer whose tracks are the
kit's, and keep the moved M5 and M6 tracks inside the block.

Both runs start from the release 1.0 netlist and run the flow again from
the floorplan, since the pin settings are read there.

Choice
------

The west pins stay on M4. The north pins and both clock pins go to M7, the
vertical layer above the moved ones, at the kit's x offset of 16 nm and
pitch of 64 nm. M3 would also have served the north signal pins, but M7
keeps them clear of the crowded lower layers and lets the clock pins stay on
a tree layer, so the root nets still need no vias below M6. Giving M5 and M6
back their default offsets was not tried, because that takes away the only
columns where a way down from M6 can avoid jogs on M4 and M5.

``core_clk`` now enters from the north edge. The floorplan check holds
every pin to its layer's default grid, read from the kit's track file, and
``make floorplan-check-bad-grid`` shows it refusing a west pin and a north
pin moved 5 nm along their edges:

.. code-block:: text

   FAIL  every pin on the kit's default track grid of its layer (2 off: {fill_tdata[3] M7 84.491} {job_valid M4 73.745})
   floorplan_check: FAIL, 1 items

D15
---

D15 moved the pins and nothing else. ``core_clk`` went to the middle of the
north edge, and the pin placer put ``fill_clk`` at x = 158.7 um, east of
all the fill pins. The tree builder then chose LVT buffers again, 698 of
them, and the insertion delay of ``core_clk`` at SS_aged grew from 219 to
237 ps in D14 to 301 to 315 ps. Setup fell to +21.5 ps. The model check,
now run at TT too, failed on the ``res_ready`` hold figure, where the model
read 5.0 ps more pessimistic than flat timing at SS_aged (3.2 ps at TT,
2.5 ps at FF, against a 2 ps tolerance):

.. code-block:: text

   SS_aged  res          input_hold        -182.3     -177.3     -5.0 FAIL

Tree threshold
--------------

The tree builder keeps one threshold family for a whole tree, and without
``-buf_list`` it picks the family itself. From D12 on it logged

.. code-block:: text

   [INFO CTS-0934] Sign-off wants the ways from a clock to its registers alike, so the tree keeps to the families of BUFx10_ASAP7_75t_SL. -buf_list names other cells.

while D11 and D15 logged nothing and built LVT trees. We traced the choice on
the stage databases. The tree step on D14's scan database gives 472 SLVT
buffers and on a rebuilt D11 database 644 LVT ones, and swapping the M5 to
M7 track grids just before the tree changes neither, cell for cell. Placing
again from the power grid stage, one change at a time, gave SLVT in two of
six placements and LVT in the rest, with no single setting deciding it. The
choice is a close call that a small change of placement tips.

To see which family we want, the trees were built both ways on the D14 and
D11 placements and taken to the final stage, with leakage from
``report_power`` at TT on the extracted database:

=======================  =========  ========  ===========  ====  ========  ========  ==========
Tree                     Tree cells Area um2  Latency ps   Skew  Setup ps  Hold ps   Leakage uW
=======================  =========  ========  ===========  ====  ========  ========  ==========
D14, free (SLVT)         472        70.3      219 to 236   17.7  +30.1     +5.9      12.3
D14, LVT by name         689        124.9     294 to 301   7.7   +12.5     +6.0      2.2
D11, free (LVT)          644        106.6     300 to 313   12.7  +20.5     +5.9      1.9
D11, SLVT by name        487        70.4      216 to 236   19.3  +27.0     +6.0      12.3
=======================  =========  ========  ===========  ====  ========  ========  ==========

SLVT takes a third fewer cells and 40% less area, reaches the registers
about 80 ps sooner, which also shrinks the clock's share of the aged and OCV
derates, and draws 0.5 to 1 mW less dynamic power in the tree. Its extra
leakage, about 10 uW at TT, is under 0.5% of the block's leakage, most of
which is in the macros. So the SLVT tree is wanted, and the flow now names
the twelve SLVT buffers in ``-buf_list`` instead of leaving the pick to the
placement. A tree by name differs from the free pick on the same placement
(on D14, 219 to 240 ps and 20.7 ps of skew), and a run repaired twice varied
by 5 to 9 ps of setup, so single setup figures here are good to about that.

D16
---

D16 names the SLVT buffers and places each clock pin in a 2 um span near the
middle of the north edge, ``core_clk`` at the middle and ``fill_clk`` 6 um
west of it, above the centre of their trees. The insertion delay of
``core_clk`` is back to 224 to 240 ps and that of ``fill_clk`` falls to 144
to 150 ps. The model check passes at all three corners, within 0.5 ps.

=======================================  ==========  ==========  ==========
Figure                                   D14         D15         D16
=======================================  ==========  ==========  ==========
pins off the kit's default grid          134         0           0
``core_clk`` pin                         west, M6    north, M7   north, M7
``fill_clk`` pin x (um)                  51.6        158.7       88.0
tree cells, threshold                    538, SLVT   764, LVT    618, SLVT
core_clk latency at SS_aged, tree (ps)   219 to 236  301 to 315  224 to 240
fill_clk latency at SS_aged, tree (ps)   188 to 193  215 to 218  144 to 150
setup WNS at SS_aged (ps)                +30.1       +21.5       +19.9
hold WNS at FF (ps)                      +5.9        +5.8        +5.6
router markers                           0           0           0
utilization (cells, taps, macros)        67.3%       67.7%       66.6%
SLVT share of cells                      16.5%       16.0%       16.9%
clock nets above the leaves              156         226         244
descents below M6                        678         978         837
planar wire below M6 (um)                18.09       25.24       26.99
of it on M2 / M3 / M4 / M5 (um)          2.35 /      (not       3.87 /
                                         8.42 /      kept)      11.73 /
                                         2.54 /                 4.45 /
                                         4.77                   6.94
planar wire for each descent (nm)        26.7        25.8        32.2
model check, largest difference (ps)     0.6         5.0         0.5
=======================================  ==========  ==========  ==========

Latency is the tree builder's figure on placement estimates, and slack the
final stage's on extracted parasitics.

Clock wire below M6
-------------------

D16 keeps the moved tracks and the tree cells on their aligned columns, but
its planar clock wire below M6 rose from 18.09 to 26.99 um, because its tree
has one level more than D14's (8 against 7), with 112 buffers above the
leaves against 59, and so 837 ways down against 678. The pins did not cause
the extra level. We ran the tree step alone on D16's scan database, with the
block queue's clock pin left on its net (the flow takes it off while the
tree is built). It built 462 buffers in 7 levels with ``core_clk`` at the
north edge, and 460 in 7 levels with the pin moved back to the west edge. So
one sink more or less changed the level count, and the pin's edge did not.
On D14's placement the same SLVT list gives 19.14 um in 155 nets. The level
count tips, like the threshold family, on small changes of the placement
and of the sink set, and the builder has no setting that fixes it. Each way down also carries more wire than in D14 (32.2 against
26.7 nm). The ``clock_wire_below_m6`` row in ``signoff/pending`` now carries
the D16 figure.

Abstract and route trial
------------------------

The release 1.0 abstract covered M1 to M7 over the whole block, pin shapes
included. The abstract now leaves a window at each pin on its own layer, the
pin grown by the layer's spacing and open to the die edge, and gives the M4
and M7 obstructions a ``DESIGNRULEWIDTH`` of the layer's width, because the
tech LEF counts obstructions as wide metal otherwise. On M7 the windows of
one edge all reach as deep as the longest pin: with the 72 nm clock pins
among 69 nm signal pins, OpenROAD's router found no access point on
``core_clk`` where a window ended 3 nm short of its neighbour.

``make top-route`` places the abstract in a test top 80 um wider and taller
than the block, with the kit's tracks, at two origins on the placement step
of 1.728 by 2.16 um, puts a port on the top's edge on each pin's track, and
routes M2 to M7 with the flow's router and with OpenROAD's. On D16:

.. code-block:: text

   pnr top_route: origin (17.280, 21.600) um, nets 494, routed 494, wire 14090.286 um, access failures 0, markers 0, 0.4 s
   openroad top_route: origin (17.280, 21.600) um, nets 494, routed 494, wire 14070.288 um, access failures 0, markers 0, 19.7 s
   pnr top_route: origin (39.744, 15.120) um, nets 494, routed 494, wire 23033.568 um, access failures 0, markers 0, 0.3 s
   openroad top_route: origin (39.744, 15.120) um, nets 494, routed 494, wire 23009.664 um, access failures 0, markers 0, 19.3 s

Neither router refused the old whole-block obstruction. Both found access
points and routed every net with no marker, each wire running into the
obstruction where it covered a pin of the same net. So the trial also holds
every routed wire to a spacing from the obstructions, and that is what
fails on the old abstract (``make top-route-bad``):

.. code-block:: text

   pnr whole_obstruction: FAIL  nets with wire in or within a spacing of the block's obstructions: 494 core_clk core_rst_n fill_clk fill_rst_n {fill_tdata[0]}
   pnr moved_pin: FAIL  pins off the top's tracks: 1 job_valid
   pnr moved_pin: FAIL  pins without access: 1 job_valid

The D14 abstract, whose ``core_clk`` on M6 needs a step of 8.64 um in y,
failed at (17.28, 17.28) um on 134 pins off the top's tracks. The flow's
router takes up to 90 west nets up to M6 for part of the way and back to M4
on the same track, while OpenROAD's runs 493 and 494 of them straight, so
their wire lengths differ slightly.

What was not checked
--------------------

The trial's top has ports only. No SoC top with its own cells and power grid
was routed to the abstract, and M8 and M9 were not routed in the trial.

Signoff was not run on D15 or on the trace's trees, so their slack is the
flow's own. The dynamic power comparison of the trees used the default
activity. How the builder picks its family and its levels cannot be seen
from its log.
