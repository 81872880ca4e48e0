Cervera-ME specification
========================

Cervera-ME repeats the decoder's bilateral refinement of list 1 for every
motion candidate that mode decision tries in the mode that codes an MVD on
list 0 only. For each candidate it predicts list 0 at the coded position,
searches list 1 over 25 integer offsets on alternate rows, adds a parametric
sub-pel step, and scores the bi-prediction against the original block as SAD
plus lambda times the MVD rate. It returns one result per candidate and the
best candidate of each block. The port-level behaviour is defined in the
interface page. This page explains how the block is built to do that at
1.35 GHz, and derives its sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Instance
     - Contents
   * - job port
     - ``u_job``
     - packet parser, configuration registers and rate table, block beats
       into the block queue's write buffer, candidate descriptors with their
       rate term, the acceptance rule behind ``job_ready``
   * - sequencer
     - ``u_seq``
     - candidate start, window bounds and status, swap handling, credits
   * - search engine
     - ``u_engine``
     - read address generation and bank rotation for both windows,
       alignment crossbars, interpolation lanes, bilateral SAD array,
       minimum, error-surface step, cost pass
   * - block queue
     - ``u_queue``
     - four-beat write buffer and the ``fakeram7_64x256`` macro, 8 slots of
       8 words
   * - result
     - ``u_result``
     - cost with rate term and saturation, best per block, result FIFO and
       the ``res_`` port
   * - windows
     - ``u_win0``, ``u_win1``
     - eight ``fakeregfile_128x64`` banks each, written on ``fill_clk`` and
       read on ``core_clk``
   * - fill port and owner
     - ``u_fill``, ``u_owner``
     - AXI4-Stream load handling on ``fill_clk``, and the ownership
       handshake of both windows on the core side

SRAMs, clock gates and synchronizers are instantiated only through their
wrappers (``cme_sram_window_bank``, ``cme_sram_block_queue``,
``cme_clock_gate``, ``cme_reset_sync``, ``cme_sync_level``).

Schedule
--------

A candidate takes 64 issue slots of the engine. Slots 0 to 39 are the search
row steps, in vertical-offset order (``dy`` from -2 to 2, then the even rows
0 to 14). Each step reads two rows of both windows once and scores five
horizontal offsets, so 20 of the 25 costs are settled before the last eight
steps. Slots 40 to 47 leave room for the last sums, the minimum and the
error-surface step. Slots 48 to 63 are the cost pass over all 16 rows.

The latency budget, from the handshake of the candidate beat to
``res_valid``, is

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - acceptance to start (acceptance window)
     - 1 to 14
   * - start to the engine's result
     - 73
   * - cost, best and result FIFO
     - 2
   * - total (limit 96)
     - at most 89

The top-level testbench measured 89 cycles in its workload run, the worst
case of the table. The engine's own schedule, the stage of every operation
in every slot, is the table at the head of ``rtl/cme_search_engine.sv``. The
minimum over the last vertical offset is decided in slot 46, the
error-surface terms in slot 47, the divider's comparisons in slot 48, and the
sub-pel offsets with the carry in slot 49. The cost pass issues its first
row pairs in slots 48 and 49 without the carry, because the rows it reads
cover both outcomes, and applies the carry at alignment in slot 50.

A window read cycle carries the 218 ps access of the bank (250 ps with the
aged and typical-only derates) and the bank rotation. The next cycle selects
the samples of each lane (an 8-to-1 choice). The word layout puts any four
consecutive words of row ``y`` and the same words of row ``y+1`` in eight
different banks, so one read returns the two rows that vertical
interpolation needs.

Clocks and resets
-----------------

``core_clk`` (740 ps) runs everything but the write side of the windows,
which runs on ``fill_clk`` (1250 ps). The two are asynchronous. Signals cross
only through two-flop level synchronizers (``core_owns`` toward the fill side,
``fill_loaded`` toward the core) and as data held stable under a synchronized
level (the bad-load bits), and each crossing is bounded by a maximum delay of
one core period in the constraints.

Each reset is synchronized on both clocks. Assertion is synchronized too, so
every register, clock-gate enable and port gate sees the reset at the same
edge as an ordinary timed path. The clock-gate wrapper ORs the reset into the
enable, so a gated register still sees its reset. The minimum reset length of
16 core cycles and 8 fill cycles covers two synchronizer stages on each clock,
one cycle of uncertainty on each, and the clearing of the ownership levels,
which must have reached the far side before it leaves reset.

Test
----

Every register except the four reset synchronizers' flops is a scan flop, in
16 chains that stay inside one clock domain (chains 0 to 14 on ``core_clk``,
chain 15 on ``fill_clk``). Clock gates take ``scan_en`` as their test enable.
The memory enables are gated with ``scan_en``, so shifting never writes or
reads a memory. The ``shift`` mode runs both clocks at 200 MHz with
``scan_en`` held at 1, and ``func`` holds it at 0.

The aged view
-------------

The slow corner ``SS_aged`` is derived at build time from the kit's SS
libraries. Every cell's delay tables are scaled by 1.04 for end-of-life aging,
the transition and constraint tables are left alone, every pin's
``max_transition`` becomes the smaller of the kit's value and 120 ps, and
every ``max_capacitance`` is cut to 0.8 of the kit's. The two macros' views,
which are typical only, get the same 4% on top of the 10% derate that the
constraints give a typical-only view. The constraints add 5% OCV, early and
late, on cells and nets. At ``SS_aged`` the early cell derate is 0.95/1.04
(0.913), so that early delays equal stock SS with OCV and late delays are 1.092
times stock: the view only tightens. Hold is judged at ``FF`` with the stock
libraries.

Floorplan
---------

The outline follows from the measured synthesis (run P8) and the 66%
utilization target, counting cells and macros:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - synthesized cells
     - 6,964.9
   * - growth from the scan swap
     - 565.9
   * - allowance for repair and the clock tree (20%)
     - 1,506.2
   * - 16 window banks and the block queue (by LEF)
     - 6,050.4
   * - core at 66%
     - 22,859.7

A 3:2 core of that area, rounded to whole rows of 0.27 um, is 185.22 by
123.66 um, and a margin of 2.16 um on each side gives a die of 189.54 by
127.98 um. The repair allowance was measured: cell area grew by about a fifth
from the netlist to placement in the first runs.

The 16 window banks stand in one row with their tops 9.85 um below the core's
north edge. List 0's window takes the west half and list 1's the east half.
A bank's pins are all on its west edge on M4, so each window is four mirrored
pairs (``MY`` then ``R0``) whose pin edges face a shared channel. The
channels are 5 um wide, which pin access needs, and are kept free of cells
by placement blockages. The row is 16 x 8.36 + 8 x 5 = 173.76 um long and fits
the 185.22 um core with 11.5 um to spare (design review R6). The 36 rows
between the banks and the north edge hold the fill port's registers, the
write-side logic and the leaf buffers of the banks' clocks, next to the
clock pins at the banks' north ends (design review R11).

The block queue stands flush with the south edge, 40 um from the west edge of
the core, unrotated so that its pins face west toward the job port and the
cost stage. The job, result, scan and core reset pins are on the west edge,
and the fill port, the fill reset and both clock pins on the north edge,
next to the window row. Every pin lies on a layer whose tracks are the
kit's own, M4 at the west edge and M7 at the north edge, so a top that keeps
the kit's tracks reaches each pin on a track. The clock pins enter near the
middle of the north edge, above the centre of their trees, on M7, a tree
layer, so the root nets need no vias below M6. The
engine's crossbars, lanes and SAD array fill the middle, where the row of
banks feeds them from the north.

The clock trees are built from SLVT buffers. Against LVT ones they reach
the registers about 80 ps sooner at SS_aged with a third fewer cells, for
about 10 uW more leakage at TT.

Above their leaf buffers the clock trees run on M6 and M7, and their vias
come down to the tree cells' pins on M1. The kit's tracks never line up for
such a stack, so we moved M5 and M6. M5's tracks start at 21 nm and M6's
at 28 nm instead of 12 and 16 nm. M5 then meets M3 every 144 nm in x and M6
meets M4 every 192 nm in y, and the tree cells are placed with their clock
input on a column where M1, M3 and M5 meet. The kit's M2 tracks lie on odd
nanometres and M4's on even ones, so each stack still jogs at least 3 nm on
M3 (run record *Clock wire below M6 (D11 to D14)*). The clock gates line up
their GCLK output instead where it drives the tree. No pin is on M5 or M6,
so the moved tracks stay inside the block (run record *Pins on the kit's
track grid (D15, D16)*).

Power
-----

VDD and VSS run as rails on M1 and M2 along the rows, straps on M5 every
5.4 um over the cells and every 2.4 um over the macros, 1.6 um straps every
10.8 um on M8 and every 21.6 um on M9. M9 also carries the block's supply
pins. M6 and M7 hold only the vias of the stack, so they stay free for the
clock trunks and long routes. The via stacks from M5 to M8 are held to four
rows, because their M6 and M7 pads would otherwise take the height of the M8
strap, and the kit allows M6 no more than 0.64 um. The banks' and the block
queue's M4 supply pins meet the M5 straps that cross them, clear of the banks'
pin edges.

The static drop target is 2% of the supply on each rail, with 3 mW for each
window bank and 6 mW for the block queue. The banks draw their current in a
row along the north of the core, so the drop peaks there: with M8 every
21.6 um and no extra M5 over the macros, the first whole sign-off run (SO1)
read 3.34% on VDD in the middle of a bank, and the denser grid brought a
layout of the same flow to 1.67%. The SoC's own drop adds to the block's, so
the SoC grid must leave room for it.

RTL freeze
----------

The RTL was frozen at commit b2b7abc, the last change to ``rtl/``. At freeze
the measured synthesis had 6,964.9 um2 of cells (49,461 cells), the macros
6,050.4 um2, and the outline above follows from them: a die of 189.54 by
127.98 um (24,257 um2). The routed layout of run SO2 holds 9,547.8 um2 of
cells, 73,922 in all, at 68.4% utilization of the core, which routes with no
overflow and no router marker. After freeze, an RTL change needs a reason
from a report, a review or a failing test.

The planned size of about 85,000 placed cells at 16 lanes was an estimate
made before the RTL existed. At freeze the block synthesized to 49,461 cells
and placed and routed to 73,922 (run SO2), so it stands at 87% of the plan
once the tree, repair buffers, taps and fill are counted. The sign-off size
check allows the synthesized netlist up to 1.5 times the plan (127,500
cells).

ECO 1: early stop
-----------------

Release 1.2 is release 1.1 with ECO 1, the early stop of the bilateral
search that the interface page defines. Release 1.1 lacks the stop. With
``refine_en`` high and ``E(0, 0)`` below 256, the candidate is scored at its
initial position with no sub-pel step.

``E(0, 0)`` is the middle cost of the ``dy = 0`` row group, the third of
five, and the row store already keeps it for the sub-pel step. It is settled
16 issue slots before the last minimum, so the stop is a few gates on the
stored bits: ``E(0, 0)`` is below 256 when bits 14 to 8 are all zero. Their
result gates ``refine_en``, which is all that the minimum (the force to the
centre) and the error surface (the axis enables) read of it. The search
keeps its 40 row steps, so the interval stays at 64 and the latency at the
89 cycles measured (93 planned at worst, limit 96).

The released RTL and testbench stay as they are. The RTL and testbench
changes are patches in ``eco/``, which make applies to a copy in
``build/eco1/src``. The layout change is the scripted stage
``flow/eco1.tcl`` on release 1.1's routed database, which make rebuilds from
the frozen scripts and holds to the DEF of run D16. The stage adds AND4,
AND3 and AND2 gates by the seven flops of ``E(0, 0)``'s upper bits and an OR2
by ``refine_en_q``, whose two functional loads it takes over. The row store
lies 80 um east of ``refine_en_q``, so a repeater stands halfway. The new
cells are placed with every other cell locked, and the touched nets are
routed again. Copying
the changed registers' cones from the resynthesized netlist would have
duplicated the 25-way compare, since every offset register has it in its
cone. The equivalence checker proves the routed netlist equal to the
resynthesized patched RTL, and ECO 1 has its own sign-off configuration,
``cervera_me-eco1``, whose frozen check keeps the ports, pins, outline,
placement and clock tree of release 1.1.
