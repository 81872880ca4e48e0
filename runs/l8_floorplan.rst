Eight-lane floorplan (L1 to L10)
================================

These runs give ``cervera_me_l8`` its outline, floorplan, first placement
and a first routed layout. The RTL is that of commit aae7810, in which
``LANES`` = 8 elaborates but the engine still runs the 16-lane schedule.
The eight-lane schedule adds little logic, so the outline is sized from
this netlist, and it is preliminary until synthesis of the eight-lane
schedule confirms it. Run L10 takes the eight-lane schedule's RTL through
the same layout.

Synthesis (L1)
--------------

``make l8-synth`` synthesizes ``rtl/cervera_me_l8.sv`` and the block's RTL
into ``build/l8/synth/``. Beside it is the 16-lane block's netlist of the
same flow, as rebuilt from commit 26c6b04 (the reference build).

.. code-block:: text

   [FLOW-040] 31770 cells, 5881 of them registers, area 10523.5; the clock
   of 740 ps is met with 3 ps to spare, by an estimate of the layout

===================================  ==============  ==============
Figure                               cervera_me_l8   cervera_me
===================================  ==============  ==============
cells, macros included               31,770          49,356
registers                            5,881           7,763
area by Liberty, macros included     10,523.5 um2    12,867.2 um2
macros by Liberty                    5,920.4 um2     5,920.4 um2
cells by LEF (floorplan stage)       4,603.1 um2     6,946.8 um2
scan swap growth (floorplan stage)   428.7 um2       565.9 um2
===================================  ==============  ==============

Outline (L1)
------------

The 16-lane outline carried a guessed 20% for repair and the tree. We take
the growth measured on the reference build instead, from the synthesized
cells to the routed cells with fill and taps left out, so the scan swap,
the tree and every repair are in it. The routed figure is release 1.5's
cell area, and the rebuilt ``final.def`` reproduces it (64,779 cells).

==========================================  ============
Item                                        Area (um2)
==========================================  ============
16-lane synthesized cells                   6,946.8
16-lane routed cells (fill, taps left out)  9,058.1
growth                                      30.4%
8-lane synthesized cells                    4,603.1
growth at 30.4%                             1,399.3
16 window banks and the block queue (LEF)   6,050.4
core at 66%                                 18,261.9
==========================================  ============

A 3:2 core of that area is 165.50 um wide, which rounds up to 3,065 sites
of 0.054 um (165.51 um), and 110.34 um tall, which rounds up to 409 rows of
0.27 um (110.43 um). With the 16-lane margin of 2.16 um the die is 169.83
by 114.75 um (19,488 um2, against 24,257 um2 at 16 lanes). The floorplan
stage computes the same outline from the netlist and prints it beside the
one in ``flow/settings_cervera_me_l8.tcl``.

.. code-block:: text

   grep -h '^floorplan: ' build/pnr/logs/1_floorplan.log build/l8/pnr/logs/1_floorplan.log
   grep -h '^\(cells\|area\|registers\)' build/synth/results.txt build/l8/synth/results.txt
   CHECK_DEF=build/pnr/final.def openroad -exit checks/utilization.tcl

The last command prints 9,116.3 um2 of cells and taps for the 16-lane
block, of which the 1,996 taps are 58.2 um2.

Floorplan (L2)
--------------

The 16-bank row is 173.76 um long and the core is 165.51 um wide, so the
windows take a row each. The floorplan stage checks every row and column
against the core before the macros are placed:

.. code-block:: text

   floorplan: north macro row 86.88 um in a core 165.51 um wide
   floorplan: south macro row 122.13 um in a core 165.51 um wide
   floorplan: queue under the north row 90.12 um, 20.31 um between
   floorplan: north row over the south row 86.64 um, 23.79 um between

The places are written by query, as at 16 lanes:

.. list-table::
   :header-rows: 1

   * - Macros
     - Place (um, die)
     - Orientation
   * - list 0, banks 0 to 7
     - x 2.16 to 89.04, y 69.12 to 102.72, under the 36-row north strip
     - ``MY`` and ``R0`` pairs, pins facing the channels, clock pins north
   * - list 1, banks 0 to 7
     - x 80.79 to 167.67, y 11.88 to 45.48, on a 36-row south strip
     - ``R180`` and ``MX`` pairs, read pins north toward the engine, clock
       pins south toward the strip
   * - block queue
     - x 45.54 to 78.79, y 2.16 to 48.96, 2 um west of list 1's row
     - ``R0``, pins facing west

The eight 5 um channels are placement blockages. A flipped row moves up
onto the M4 track grid, where a north row moves down, so the banks' M4 pins
of both rows lie on tracks. The bank pin keep-out of the global route
stage takes the pin edge on the east for ``MY`` and ``R180``. The taps
stage keeps 456 row pieces of the 409 rows. The power grid is the 16-lane
one over the new macro places, with the denser M5 over every bank and the
queue. Both nets are connected (PSM-0040). The static drop is in *Static
drop* below.

The west edge takes the job, result, scan and core reset pins on M4, and
the north edge the fill port and both clock pins on M7, all on the kit's
tracks. With no frozen footprint, each group is spread over a stretch of
its edge in name order:

=====================  ==========  =================  ======
Pins                   Edge        Stretch (um)       Pitch
=====================  ==========  =================  ======
``res_*``              west, M4    8.0 to 46.0        12 tracks
``job_*``              west, M4    47.0 to 76.0       2 tracks
``scan_*``, reset      west, M4    77.0 to 90.0       7 tracks
``fill_*``             north, M7   45.0 to 120.0      8 tracks
``core_clk``           north, M7   x = 84.880
``fill_clk``           north, M7   x = 78.992
=====================  ==========  =================  ======

Placement (L3)
--------------

``make l8-place`` at 6 threads, then ``make l8-place-congestion``, a trial
global route of the placed design that saves nothing. Timing is at SS_aged
in the func mode with the scan flops, clock gates, OCV and uncertainty,
on ideal clocks. The 16-lane rows are the reference build's placement
through the same trial.

=================================  ==============  ==============
Figure                             cervera_me_l8   cervera_me
=================================  ==============  ==============
worst setup slack                  +53.5 ps        +45.2 ps
total negative slack               0.0 ps          0.0 ps
placed cells (taps left out)       5,920.6 um2     8,700.2 um2
growth from synthesis              28.6%           25.2%
utilization (cells, taps, macros)  65.8%           64.7%
first-route overflow (tracks)      7,246           11,597
overflow after the last iteration  0               0
tightest global cell               119%            122%
die above 100%                     2.0%            3.2%
=================================  ==============  ==============

The worst path runs from a horizontal sum of list 1's interpolation
(``u_horizontal1.sums[168]``) through 23 cells of adders to the vertical
stage (``u_vertical1.samples[23]``), inside the engine. The next ones are
list 1's read address (``u_read1.rd_addr[26]``) and list 0's vertical
stage, within 1 ps of it. The one slew violation is on
``u_engine.step_q[1]``'s D and SI pins, 0.8 ps over the 120 ps limit, for
the later repair stages to take up. The tightest global cell lies over list
0's bank 7, where routes from the north strip and the west cross on M5 to
M7 toward the east.

Placement grew the cells 3.4 points more than at 16 lanes, so the routed
layout will likely stand a little over 66%, still inside the 63% to 69%
band. The picture of the placement by unit (``scripts/unit_picture.py`` on
``build/l8/pnr/7_place.def``) shows the flow that the floorplan was drawn
for. The job port and the queue's write buffer fill the west of the
queue, the result port lies under them by its pins, list 0's read logic
sits under its row and list 1's over its row, and the interpolation lanes,
the SAD array and the cost pass take the north-east between the windows.
The fill port's data registers (``hold_q``) lie in the north strip by the
fill pins.

List 1's write data
-------------------

List 1's banks are about 95 um from the fill pins, so its write data cross
the die on ``fill_clk``. The fill port's own registers serve: the placer
put the 128 ``hold_q`` in the north strip and the nine ``beat_q`` address
registers in the middle between both windows (y = 50 um), and the worst
write paths to list 1 keep over 700 ps at 1250 ps.

======================  ==========================  ==========================
Bank pins, worst        list 0 (slack, path)        list 1 (slack, path)
======================  ==========================  ==========================
``wdata_in``            +790.7 ps                   +712.8 ps, arrival 447 ps
``waddr_in``            +784.3 ps                   +727.7 ps, ``beat_q[8]``
``wen_in``              +774.4 ps                   +734.8 ps
======================  ==========================  ==========================

The reference build's placement reads +569.8 ps on its worst write address
path, to bank 7 of list 1 at the east end of its row, so the longer way to
the south costs less than the 16-lane row's far end.

On L4's routed layout, with extracted parasitics and the planned tree at
SS_aged, the write clocks reach the banks at about 136 ps and the fill
registers at about 250 ps, and the write paths keep:

======================  ===============  ===============  ===============
Bank pins, worst        list 0 (L4)      list 1 (L4)      16-lane, list 1
======================  ===============  ===============  ===============
``wdata_in``            +630.9 ps        +567.9 ps        +588.0 ps
``waddr_in``            +637.1 ps        +617.9 ps        +409.6 ps
``wen_in``              +610.0 ps        +602.3 ps        +656.2 ps
======================  ===============  ===============  ===============

An RTL register stage beside list 1's banks is therefore not needed for
timing. The input budget stays 530 ps up to the port registers.

Clock trees and routing (L4)
----------------------------

``make l8-final`` at 6 threads builds the planned trees on the derivative's
settings. The spine stands at x = 84.9 um under ``core_clk``, with its trunk
driver at y = 55 um by the registers' centroid, seven ribs 14.4 um apart
from y = 6.2 um and the north rib at y = 107.6 um. List 1's banks have
clock pins at their south ends, so their gates and pin buffers stand in
the south strip. Each window's bank gates hang on an early driver of their
own, list 0's in the north strip (45.0, 108.3) and list 1's in the south
strip (124.5, 8.0), so every bank pin keeps its four stages. The root net
to list 1's early driver is about 100 um of M7.

=====================================  ==============  ==============
Figure                                 cervera_me_l8   cervera_me
=====================================  ==============  ==============
stages, ``core_clk`` / ``fill_clk``    6 / 10          6 / 10
bank and queue clock pins              4 stages        4 stages
buffers above the leaves               50              58
leaf buffers, gates and copies         90, 378         99, 484
setup after the tree and repair        +28.6 ps        +20.7 ps
hold pads at global route              1,137           1,176
first-route overflow, last             10,114, 0       14,335, 0
tightest global cell                   119%            121%
setup, hold (final, extracted)         +30.9, +4.1 ps  +23.9, +3.5 ps
router markers                         0               0
routed cells (fill, taps left out)     6,175.4 um2     9,058.1 um2
utilization                            67.1%           66.2%
SLVT share                             20.0%           17.7%
=====================================  ==============  ==============

The cells grew 34.2% from synthesis to the routed layout, against 30.4%
at 16 lanes, so the outline's growth figure was short by about 175 um2,
and the layout stands at 67.1% instead of 66%. ``make l8-layout-checks``
and ``make l8-route-gate`` pass on the routed DEF: clock slew 46.5 ps at
SS_aged (limit 60), 1,147 hold insertions, 16 scan chains, every register
at its planned stage count, and 16.53 um of planar clock wire below M6, the
open item of the 16-lane block (21.55 um there).

On extracted parasitics at SS_aged the ``core_clk`` registers are clocked
218.8 to 249.5 ps after the port (1% to 99%: 224.5 to 247.4 ps), against
218.2 to 243.7 ps at 16 lanes. List 1's read clocks come 161.7 to 165.8
ps after the port, about 20 ps after list 0's (142.6 to 145.9 ps), because
of the long root net. They still lead the registers by over 70 ps, and
hold at the bank pins is met. The latest registers are the crowded west
outer segments of ribs 1 to 3 (690 to 740 registers each, cut in two), and
the earliest two segments of 18 and 22 registers beside the macros.

The sign-off command's clocks group alone (``signoff run
signoff/cervera_me_l8.toml --only clocks``) passes its 16 items on L4's
routed layout and reads:

.. code-block:: text

   clock_skew_ns 0.0256   port_skew_ns 0.0133   clock_slew_ps 28.0
   clock_latency_ns 0.228 (fill_clk), core_clk 0.218 at SS_aged

The derivative's own goal for the clock skew is 25 ps, so L4 misses it by
0.6 ps (the goals group did not run). Its port skew goal of 30 ps is met.
Five trials on the tree, each through the routed layout and read by the
same arrivals on extracted parasitics, did not narrow the spread, so L4's
settings stay:

=====  ==============================================  ==============  ==============
Run    Change                                          Setup, hold     Registers (ps)
=====  ==============================================  ==============  ==============
L4     as above                                        +30.9, +4.1 ps  218.8 to 249.5
L5     segment limit 200 (one cut at most)             +24.3, +3.6 ps  215.4 to 248.0
L6     segments cut in parts of 250 at most, those     +21.4, +1.8 ps  215.1 to 247.7
       under 40 registers merged
L7     spine and ``core_clk`` at x = 69.0 um, by the   +25.1, +4.5 ps  217.1 to 247.2
       registers' centroid
L8     spine centre at y = 48 um, rib 3 in the upper   +29.1, +5.2 ps  218.2 to 251.9
       half
L9     segments under 40 registers merged alone        +26.4, +4.6 ps  215.6 to 247.4
=====  ==============================================  ==============  ==============

In L6 the west outer segments of 221 to 246 registers still came at 239 to
245 ps on average, while segments of like size elsewhere came at 222 to 229
ps, so the size of a segment is not what makes it late. The west outer
segments lie 40 to 80 um from the spine, under the densest register field
(the job port and the queue's write buffer), and the next step is their
drivers and wires, not their cut. In L8 and L9 the earliest segment moved
elsewhere (rib 0 or rib 6, east outer) as the sizing settled on new medians,
so a change to one segment's cut is not a fix either. The trials' layouts
are kept beside ``build/l8/pnr`` as ``pnr_L6`` to ``pnr_L9``, and L4 was
rebuilt byte for byte from the committed settings.

Eight-lane schedule (L10)
-------------------------

The RTL of the eight-lane schedule (commit 01c0571 of the RTL work, not in
this branch) was copied into the working tree for one run, built with
``make DESIGN=cervera_me_l8 BUILD_DIR=build/l8_sched final``, and then
restored.

=====================================  ================  ================
Figure                                 L1 to L4          L10
=====================================  ================  ================
cells, registers                       31,770, 5,881     31,952, 5,891
cells by LEF                           4,603.1 um2       4,628.4 um2
outline by the derivation (um)         165.51 x 110.43   165.78 x 110.70
placed setup, TNS                      +53.5, 0.0 ps     +45.3, 0.0 ps
trial global route, tightest, above    119%, 2.0%        116%, 1.9%
setup, hold (final, extracted)         +30.9, +4.1 ps    +23.1, +3.1 ps
router markers                         0                 0
routed cells, growth                   6,175.4, 34.2%    6,204.6, 34.1%
utilization                            67.1%             67.3%
worst placed write path to list 1      +712.8 ps         +684.6 ps
=====================================  ================  ================

The schedule adds 25 um2 of cells, and the derivation would take the core
5 sites wider and a row taller. L10 ran on L4's outline, and the layout
checks and the routed layout gate pass on it. Both lane counts grew more
than the 30.4% measured at 16 lanes, by about 34%, so the outline for the
release should use the derivative's own measured growth once its RTL is
final (about 166.9 by 111.5 um at 34.1%).

Static drop
-----------

The sign-off command's ir check (``--only ir``) could not judge the
derivative. Its workload run passed on the RTL, but the bench instantiates
``cervera_me`` and not ``cervera_me_l8``, so the run on the routed netlist
stopped:

.. code-block:: text

   ERROR ir  0 of 1 items passed, 462 s
     error run: the workload test=workload,seed=1 fails on the final
     netlist: it is not in the bench

The bench must instantiate the derivative's top before its drop can be
signed off. As a comparison only, both routed layouts went through the
place-and-route tool's own grid analysis with one crude load, every input
toggling at 0.2 at SS_aged and the sources on the M9 pins. It read 6.3% on
VDD and 6.3% on VSS for the derivative (162 mW) and 11.7% and 8.0% for the
16-lane block (232 mW), whose sign-off drop at the workload's power is
within 2%. The derivative's grid is the same scheme over less current, so
we expect it to hold 2%, but that figure is not measured.

Not checked yet
---------------

The static drop at the workload's power (see above), and the sign-off
command's slack, electrical, power, DRC, LVS and goals groups on the routed
layout. ``make l8-floorplan-check`` passes on the placed DEF, and ``make
l8-equiv-final`` proves L4's routed netlist equal to the RTL. L10's netlist
was not proved, since its RTL is not in this branch.
