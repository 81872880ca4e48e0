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
which must have reached the far side before it leaves reset. The core reset
clears the fill port's load state as the fill reset does, so ``core_rst_n``
alone gives every control register of both sides a defined value from any
power-up state, and a load that either reset cuts is discarded.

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

The clock trees are built from SLVT cells. In the builder's trees of the
earlier releases, SLVT buffers reached the registers about 80 ps sooner at
SS_aged than LVT ones, with a third fewer cells, for about 10 uW more leakage
at TT.

Above their leaf cells the clock trees run on M6 and M7, and their vias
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

Clock schedule and tree
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 builds both clock trees to a plan instead of leaving their depth
to the tree builder. In release 1.2 the builder gave ``core_clk`` 8 levels
with 112 buffers above its 394 leaf buffers, and hold repair added 4,302 of
the 67,912 placed cells. The plan gives every register the same number of
stages, so that gated and ungated registers line up, and it clocks the window
banks ahead of the registers that feed them, so that the tree rather than
delay cells meets the banks' 50 ps hold time.

The figures marked as expected were derived for the first plan, beside the
first runs of the tree stage and without their results. They come from the
libraries, from release 1.2's layout and timing, and from a timing model of
the planned trees. The model clusters release
1.2's registers as planned and draws the tree wires as RC ladders with the M6
and M7 values of the kit's RC table (M6: 11.9 ohm and 0.176 fF per um).
Release 1.2's extracted trunks show more resistance and less capacitance (15
to 19 ohm and 0.135 fF per um), for about the same product.

Trees
^^^^^

Both clocks enter on M7 near the middle of the north edge (``core_clk`` at
x = 93.84 um, ``fill_clk`` at x = 87.95 um), and each has its root buffer
in the north strip under its pin. Every register of one clock sees the same
number of stages from the port, with a clock gate counted as a stage, and
every net of the tree reaches no more than about 50 um from its driver.

``core_clk`` runs from the root over an M7 trunk of about 80 um to a trunk
driver in the middle of the register field (x = 94.8, y = 42 um). The trunk
driver feeds three side drivers, one for each half of the field and one
below the bank row for the north strip. Each side driver feeds four spine
drivers, for the inner and outer half of its side and the upper and lower
half of the field, and the north strip has one. The ribs run on M6 in six
rows over the field (y = 6.2 to 78.2 um, 14.4 um apart) and one in the
north strip (y = 120.9 um). Each row is cut at the spine and again halfway
to the core edge, so a rib segment is about 46 um long, and a segment with
more than 400 registers is cut once more. Each segment has its rib driver
where its registers are centred.

Every register belongs to the nearest rib segment. Along a segment, the
registers of one kind are cut by x into leaf clusters of at most 18. An
ungated cluster gets a leaf buffer, and a cluster of one clock gate's
registers gets a copy of that gate, which shares the gate's enable and test
enable. A gate with fewer than six registers in a segment takes them into
its group in the nearest segment of the same side. So every ``core_clk``
register sees six stages: root, trunk driver, side driver, spine driver,
rib driver and leaf cell.

The copies are what make a gate a stage of its own. The 32 register gates
drive 47 to 576 registers each, spread over 40 to 80 um, so one gate cannot
drive its registers directly. Had each gate taken its clock at a rib and
driven leaf buffers of its own, its registers would see one stage more and
come one gate (41 to 62 ps at SS_aged) after their ungated neighbours
(design review H1). With the copies on the same ribs as the leaf buffers,
what is left is the gate's delay against a buffer's at the same load, which
leaf sizing evens out.

The sizes are chosen for balance after the cells are placed. Each leaf cell
takes, of its family's sizes, the one whose own delay comes closest to the
median leaf delay, and each driver above the leaves the one that brings the
mean arrival at its registers closest to the median of its stage. Both are
judged at SS_aged and at FF, FF counted twice, since a weak cell sized to
match at SS_aged alone left registers 20 to 30 ps apart at FF. No size may
take the slew that it drives over 42 ps at SS_aged on placement estimates.

The 16 bank read gates hang on two early drivers beside the root, one for
each half of the north strip, and each gate drives a buffer at its bank's
``rclk`` pin: root, early driver, gate and buffer. The block queue's
``clk`` pin hangs on the west side driver: root, trunk driver, side driver
and a last cell at the pin. Both are two stages ahead of the registers.
Up to release 1.4 that last cell was a BUFx6f. From release 1.5 it is the
queue's own clock gate, an ICGx8DC enabled by the registered access
(``ram_ce_q``), which drives the 25 fF pin in 16 ps at FF and 29 ps at
SS_aged against the buffer's 20 and 37 ps, so the pin keeps its stage and
about its arrival (see *Power at its cause*).

``fill_clk``'s root feeds two early drivers for the 16 bank write gates,
which drive a buffer at their bank's ``wclk`` pin as on the read side, and
a late branch of seven BUFx2 and a BUFx16f at the middle of the fill
registers, which drives their leaf cells. All 156 fill registers hang on it
and see ten stages: the 139 that launch the bank writes (``hold_q``,
``beat_q``, ``write_q`` and ``dest_q``), ``ready_q``, the registers that
capture ``fill_tvalid`` and ``fill_tlast``, and the synchronizers. Only the
write gates are early (design review H3).

.. list-table::
   :header-rows: 1

   * - Tree cells (SLVT), release 1.3 as built (run SO10)
     - ``core_clk``
     - ``fill_clk``
   * - root buffer
     - 1
     - 1
   * - trunk, side and spine drivers
     - 1, 3 and 9
     -
   * - rib drivers
     - 31
     -
   * - early drivers (read, write)
     - 2
     - 2
   * - late buffers
     -
     - 8
   * - buffers above the leaves
     - 47
     - 11
   * - leaf buffers
     - 83
     - 18
   * - gates (register gates and copies, bank gates)
     - 456 and 16
     - 8 and 16

The trees have 58 buffers above the leaves (goal at most 60), against 122
in release 1.2. Release 1.5's trees (trial TP15) have the same buffers
above the leaves. On ``core_clk`` the queue's gate replaces the queue's pin
buffer, and the clustering of the new placement gives 81 leaf buffers and
443 register gates and copies (460 gates with the bank gates and the
queue's). The stage stops with an error when any register's stage
count differs from the plan, and ``make clock-level-check`` holds the
routed DEF to the same counts.

The first plan was shallower: a root, two spine drivers in the middle and
22 rib drivers at the spine, each driving a half rib of 92 um, with the gate
copies and leaf buffers on the ribs, so four stages. Its derivation, from
the libraries and release 1.2's layout and not from the runs of the tree
stage, showed the faults that the tree above mends. A half rib's resistance,
not its driver, sets the slew at its far end, and with 12 gate copies it
reaches 73 ps at SS_aged, with the 22 to 38 copies that release 1.2's
placement gives it 106 to 161 ps. Near and far leaves of a busy half rib
were 40 to 75 ps apart, and the north rib, fed beside the root, came 60 ps
before the mean. The tree stage's runs confirmed them and found one more:
the signed-off extraction read 146 to 160 ps of slew on a root net that
reached 75 um to the west and along the north strip (run record *Planned
clock tree and hold at its cause (T1 to T12)*).

Write side
^^^^^^^^^^

The banks' write inputs have a 50 ps hold time at every corner, because their
views are typical only, and ``fill_clk`` has 40 ps of hold uncertainty. A
bank write pin needs no delay cell when a path with no data delay at all, the
launching register's output straight to the pin, holds at FF with a margin of
5 ps. The write gates branch off at the root's output, so launch and capture
share only the root and reconvergence pessimism removal returns nothing.
Each branch past the split keeps its 5% of OCV in the check (design review
H4). With L_early and L_late the latencies past the split to the bank clock
pin and to the launching register, and t_cq the register's clock-to-output,
the hold check at FF reads

.. code-block:: text

   0.95 (L_late + t_cq) - 1.05 L_early - 40 - 50 >= 5

so the write offset, by which the bank clock pins must lead the fill
registers, is

.. code-block:: text

   offset = L_late - L_early >= (50 + 40 + 5 - 0.95 t_cq + 0.10 L_early) / 0.95

t_cq is the lowest clock-to-output at FF of a flop that may launch the
writes, at the load it drives. In release 1.2, ``hold_q`` drove 1.2 to 2.0 fF
and ``beat_q`` 1.5 to 6.0 fF.

.. list-table::
   :header-rows: 1

   * - Flop
     - t_cq at FF, 1.2 fF (ps)
     - t_cq at FF, 2.0 fF (ps)
   * - SDFHx1, LVT
     - 27.6
     - 30.4
   * - SDFHx2, LVT
     - 30.4
     - 32.1
   * - SDFHx1, SLVT
     - 23.6
     - 26.0
   * - SDFHx2, SLVT
     - 26.4
     - 27.9

We take 23.6 ps (falling QN, 1.5 to 2.5 ps faster than rising). The early
branch, write driver, rib, gate and pin buffer into the 25 fF pin, is 55 to
75 ps past the split at FF, the far banks last. With L_early = 75 ps:

.. code-block:: text

   offset >= (95 - 22.4 + 7.5) / 0.95 = 84 ps at FF

The OCV on the two branches is 0.05 (75 + 159) = 12 ps of it. The earliest
fill register must then be clocked 75 + 84 = 159 ps past the split. A
BUFx16f driving the fill leaf cells gets the earliest register there in
32 ps, and each BUFx2 ahead of it adds 9.5 ps at FF and 16.6 ps at SS_aged.
So a late branch that covered a path with no data delay at all would take
N = 15 buffers, 14 BUFx2 and the BUFx16f, and leave it 7.5 ps of hold slack
(expected). We use SLVT BUFx2 because their delay grows least from FF to
SS_aged, 1.75 times against 1.89 for the LVT BUFx2 and 1.93 for the HB4xp67
delay cell, whose output also reached 62 ps of slew at SS_aged. The offset
then costs the least setup.

As built, the late branch has seven BUFx2 and the BUFx16f, since fifteen
would have taken the trees past 60 buffers above the leaves. The write
gates come earlier than in the first plan, on early drivers beside the root,
and the fill registers lead the ``wclk`` pins by 44 ps at FF and 97 ps at
SS_aged on placement estimates. No bank write path has no data delay: each
write address, data and enable bit drives four banks through buffers of its
own. On the routed layout 7 of the 1,152 bank write pins took a delay cell.

At SS_aged the same branch clocks the earliest fill register 175 ps after
the latest bank clock pin (expected), where release 1.2's write clocks came
about with its fill registers. The bank write paths give that time up.
Their present setup slack at SS_aged, fill port registers to bank pins at
1250 ps:

.. list-table::
   :header-rows: 1

   * - Bank pins
     - Worst setup slack, release 1.2 (ps)
     - Path
   * - ``waddr_in``
     - +266.4
     - ``beat_q[8]`` to bank 7 of list 1
   * - ``wdata_in``
     - +487.5
     - ``hold_q[2]`` to bank 0 of list 0
   * - ``wen_in``
     - +502.1
     - ``beat_q[3]`` to bank 2 of list 0

With the latest fill registers against the earliest bank clocks and OCV, the
write paths lose about 210 ps (expected), which leaves the worst write
address path about +55 ps. The delay cells that the offset makes unnecessary
come off the same paths, and that path carries four of them in release 1.2,
with 206 ps of delay.

Read side
^^^^^^^^^

The same check with ``core_clk``'s 8 ps of hold uncertainty gives the read
offset, by which a bank's ``rclk`` must lead the registers that drive its
read address and enable. The read clocks are 59 to 74 ps past the root at
FF (early driver, rib, gate and pin buffer), so with L_early = 74 ps:

.. code-block:: text

   offset >= (50 + 8 + 5 - 22.4 + 7.4) / 0.95 = 51 ps at FF

The block queue's clock is 61 ps past the root, and 20 ps past the south
spine driver, which the registers on the south half of the spine share with
it. Its inputs need 49 ps from registers on the north half and 45 ps from
those on the south half.

The address paths have room for much more:

.. list-table::
   :header-rows: 1

   * - Paths, release 1.2
     - Worst setup slack at SS_aged (ps)
   * - into the banks' ``raddr_in`` (``rd_addr[4]`` to bank 0 of list 0)
     - +339.8
   * - into the banks' ``ren_in``
     - +360.8
   * - into the queue's ``wd_in``, ``addr_in``, ``we_in``, ``ce_in``
     - +310.7, +349.8, +429.3, +428.5
   * - bank read data into core registers
     - +228.1
   * - queue read data into core registers
     - +249.2

So the address paths would allow about 300 ps more lead at SS_aged.
Whatever lead the tree gives comes back on the read data, which start with
the bank's 218 ps access (262 ps at SS_aged with the aging, the typical-only
derate and OCV, 218 x 1.04 x 1.10 x 1.05) and then pass the read crossbar
into the core registers.

For the first plan we proposed a read offset of 40 ps at FF and SS_aged
(expected), the lead that its four stages gave with no cell added, 11 ps
short of the figure for a path with no data delay, which the read address
nets cover themselves (each address bit drives the same pin of 8 banks,
40 fF, through at least one buffer, about 10 ps at FF). That held only
while the 128 read address and enable registers in the north strip were
clocked at the mean, which the first plan's north rib, fed beside the
root, did not do.

As built, a read clock takes four stages against a register's six, and
both the read address registers in the north strip and the rest are at the
mean: the ``rclk`` pins lead the registers by 53 ps at FF and 93 ps at
SS_aged on placement estimates, and the queue's ``clk`` by 39 ps at FF and
70 ps at SS_aged. The address paths give that up against their 300 ps of
room, and the read data gain as much. No bank read pin and no queue input
took a delay cell on the routed layout.

Release 1.5 derives the queue's offsets again with its gate in the pin
buffer's place (trial TP16, the release layout's flow). The ``clk`` pin leads the registers by 42 ps
at FF and 77 ps at SS_aged on placement estimates, 3 and 7 ps more than
before, because the gate is faster than the buffer at the pin's load. A
path with no data delay would need 45 to 49 ps, but every queue input comes
through the address multiplexer or a wire of several micrometres from its
register, and on the routed layout the worst hold at a queue input is
+26.5 ps at FF (``wd_in[109]``), with no delay cell there. The gate's
enable comes from ``ram_ce_q``, a register six stages down, so the enable
gives up the gate's lead in setup and gains it in hold: +351 ps at SS_aged
(from the reset synchronizer through the wrapper's OR) and +111 ps at FF.
The read data keep their room, +336 ps at SS_aged into ``original_q``.

What the schedule changes
^^^^^^^^^^^^^^^^^^^^^^^^^

The port budgets are given against the mean clock arrival at the port
registers. Every fill register moves to the late branch, so the mean of
``fill_clk`` moves with them, from 137 ps to about 330 ps at SS_aged
(expected for the first plan, 241 ps as built), and the fill budgets keep
their meaning. Had the 139 launching
registers moved alone, the other 17 would sit about 155 ps before the mean
(design review H3). On ``core_clk`` the port registers are held within 30 ps
of the mean.

A gate copy takes its clock at the rib, one stage before its registers, so an
enable path has one leaf delay (35 to 45 ps at SS_aged) less than a path
between registers. Release 1.2's gates were clocked two to three stages
ahead of their registers. Its worst enable path (``res_ready`` into a result
entry's gate, +32.6 ps) was captured about 85 ps before the mean, so enable
setup gains about 45 ps and enable hold gives as much up, against +69.3 ps
at FF in release 1.2. A gate's enable net now reaches its copies too, 5 to
30 of them, and is buffered like any other net.

The crossings are timed with ``-ignore_clock_latency``, so neither the
offsets nor the late branch reach them.

In the shift mode both clocks run at 200 MHz and only hold matters. A scan
link between two leaf clusters sees the skew between them, as any short path
does, and a link between rib segments also sees the OCV of every branch
below the root, about 12 ps at FF. The tree stage therefore stitches the
chains again once the tree is built: each chain takes its flops segment by
segment, from the segment with the latest mean clock to the earliest, and
keeps its course through its band inside each segment. Chains stay in one
clock, and chain 15 holds only fill registers, all on the late branch, whose
links need about 20 ps of delay for ``fill_clk``'s 40 ps of hold
uncertainty. The banks are in no chain, so no link crosses between the early
and the late fill branch.

Hold that the schedule leaves is padded once, on the global routes, at the
pin that misses it: each register or macro input short of its margin takes
delay cells there, one at a time, chosen by what is still missing (6 ps,
10 ps at the input ports' capture pins, which lost 5 ps from global route
to the routed layout). The tool's own repair runs only for pins without the
setup slack for a pad, because it also pads ends that meet hold narrowly
against crosstalk, which no limit asks for (794 cells for 36 failing ends in
one run).

Expected figures
^^^^^^^^^^^^^^^^

The expected figures are those of the first plan, and the as-built ones come
from run SO10 on the tree above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3, expected
     - Release 1.3, as built (run SO10)
   * - hold insertions
     - 4,302
     - about 2,600
     - 1,160 (6,642 in release 1.2 by the same count)
   * - buffers above the leaves
     - 122
     - 44
     - 58
   * - stages to a register
     - 7 or 8 on ``core_clk``, 5 on ``fill_clk``
     - 4 on ``core_clk``, 17 on ``fill_clk``
     - 6 on ``core_clk``, 10 on ``fill_clk``
   * - skew on ``core_clk`` (goal 25 ps)
     - 19.3 ps
     - 105 ps in the model before leaf sizing
     - 20.7 ps
   * - port skew (goal 30 ps from the mean)
     - 7.5 ps
     - at most 30 ps
     - 10.4 ps
   * - clock wire below M6
     - 26.99 um (837 descents)
     - 22.2 um (690 descents)
     - 22.46 um (741 descents)
   * - setup at SS_aged
     - +25.0 ps
     - +28 ps (+25 to +32)
     - +27.9 ps
   * - clock tree power at TT
     - 3.15 mW
     - 5.4 mW
     - 4.80 mW
   * - power at TT
     - 111.6 mW
     - 113.7 mW
     - 112.97 mW
   * - cell area
     - 9,155 um2
     - 9,100 um2
     - 8,972.6 um2
   * - placed cells
     - 67,912
     - 66,200
     - 64,497
   * - utilization
     - 66.6%
     - 66.4%
     - 65.8%

Hold insertions by the pins they pad:

.. list-table::
   :header-rows: 1

   * - Place
     - Release 1.2
     - Expected
     - Reason
   * - bank write pins (1,152)
     - 625
     - 0
     - the write offset covers a path with no data delay
   * - bank read pins (128)
     - 309
     - 0
     - read offset and the address nets' own buffers, about 300 while the
       north rib is early
   * - block queue inputs (264)
     - 845
     - under 50
     - queue clocked one stage early
   * - input ports
     - 836
     - 840
     - minimum input delay 0 at the mean, as before
   * - between registers
     - 747
     - 750
     - short paths and local skew, the same skew goal
   * - scan links
     - 940
     - 940
     - links between clusters, chains ordered by gate as before

A descent is a way down from M6 or M7 to a pin of a cell on a net above the
leaves. The planned trees have one at the input and output of each of the 44
buffers above the leaves (88), at the two clock pins of each of the 32 bank
gates (64), at the input of each of the 505 leaf cells, and at the inputs of
the 32 bank pin buffers and the queue's buffer (33). That is 690 descents,
against 837 in release 1.2 and 678 in release 1.0. Release 1.0 left 26.7 nm
of planar wire on each descent and release 1.1 left 32.2 nm. The run
records tie the rise to release 1.1, which moved every pin onto the kit's
grid (``core_clk`` from M6 at the west edge to M7 at the north edge) while
the moved M5 and M6 tracks stayed inside the block, and whose rebuilt tree
had 112 buffers above the leaves against 59. Counted by the pin that each
descent reaches (run record *Clock wire below M6 by descent (D14R, D16,
SO11)*), 2.9 nm of the 5.5 nm is the mix: release 1.1's deeper tree has
twice the buffer inputs and outputs above the leaves, which carry 30 to
54 nm each, against 16 to 18 nm at a leaf buffer's input. The other 2.6 nm
is longer wire within the kinds, about half of it at the buffer inputs above
the leaves. There the builder's larger share of small buffers, whose inputs
jog further, explains 2.4 of the 6.0 nm, and the record leaves the rest
unexplained. Release 1.3 keeps the pins and the tracks, so we
take 32.2 nm, and 690 x 32.2 nm = 22.2 um. That is under release 1.2's
26.99 um but over release 1.0's 18.09 um, which at 32.2 nm allows only 561
descents (design review H2). Note that 436 of the 690 are clock pins of the
gates at the leaves, a kind of descent whose jog no release has measured in
such numbers. As built, 496 gate clock inputs carry 31.6 nm each, 15.67 of
the 22.46 um in 741 descents.

The deeper tree of release 1.1 cost about 9 ps of setup. On release 1.2's
worst path (``u_job.beat_q[82]`` to ``u_job.rate_q[8]``), 128 ps of launch
clock and 119 ps of capture clock lie below the last shared buffer, and OCV
on them (5% late, 8.7% early at SS_aged) costs about 17 ps. In the planned
tree, two registers on the same half of the spine share root, trunk and
spine driver, and the 70 to 105 ps below that cost 10 to 14 ps. So we expect
+28 ps of setup at SS_aged, if the skew goal is met. A run repaired twice has
varied by 5 to 9 ps (run record *Pins on the kit's track grid (D15, D16)*).

Release 1.2's clock tree drew 3.15 mW at TT with the workload's activity,
0.07 mW of it in its 65 gates. The planned trees draw about 5.4 mW in the
model, with each gate's enable at release 1.2's activity: 2.6 mW in the 468
gates, 1.6 mW in the buffers above the leaves and their nets, 1.0 mW in the
leaf buffers and 0.2 mW in the pin buffers. The copies make the difference.
Their clock pins (2.5 fF each, 1.1 pF in all) and their internal clock power
toggle every cycle whatever the enable, where release 1.2's gated subtrees
toggled only when enabled. Fewer hold cells save 0.1 mW of their 0.23 mW.

As built, the trees drew 4.80 mW and the block 112.97 mW (run SO10), 0.99 mW
over the goal of 111.98 mW. Three other structures of the tree and two ways of
spending slack on power were tried on the same placement (run record *Power
below release 1.2's (W1 to W15)*). Every size of gate has the same 2.35 fF
clock pin, and the largest single-row gate, ICGx5, drives no more than about
20 registers within the 42 ps of slew that the sizing allows, so larger
clusters are out of reach. Gates
at the ribs above leaf buffers of their own keep the six stages, but the leaf
buffers cost about as much while enabled as the copies' clock pins had. An
LVT tree with LVT logic cells where 40 ps of slack allowed it read 112.35 mW
in the sign-off power check (run WP14), for 2.4 ps less setup and about 40 ps
more latency. With the same stages to every register (design review H1), a
gate at the leaves switches its clock pin on every edge, so the power goal
stays open, and release 1.3 keeps the SLVT tree of run SO10.

Release 1.2's hold insertions take 313.9 um2, 0.073 um2 each on average, so
2,600 of them take about 190 um2. The planned trees have 614 cells against
618, but 167 um2 against 95 um2, since 403 of them are new gate copies of
0.28 to 0.32 um2. The cell area is then 9,155 - 314 + 190 + 72 = 9,100 um2
and the utilization 66.4%, close to the 66% of the outline, so the outline
stays.

Power at its cause
------------------

Release 1.4 draws 112.97 mW at TT in the workload (run SO13), 0.99 mW over
the goal. Most of it is energy charged at clock pins. The macros' views
charge 1.345 pJ on every edge that reaches a clock pin, access or not, and
a register's clock pin costs about 0.59 fJ an edge whether its value
changes or not. So the power follows the edges that reach each pin more
than the work done, and the changes below remove edges that carry no work.
The run record *Power diagnosis of release 1.4 (PD1)* has the tables by
unit, gate and macro that the figures come from. Its savings are derived
from those tables and from the workload's counts (run PD2), and were not
built.

Where it goes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Paid on
   * - macros, fixed by the limits
     - 54.00
     - nothing, a fixed figure
   * - window banks, ``rclk``
     - 28.32
     - both edges of every cycle in which the bank is read
   * - window banks, ``wclk``
     - 1.41
     - both edges of every write cycle
   * - block queue, ``clk``
     - 3.63
     - both edges of every cycle, 12.65% of them with an access
   * - macros, leakage and data pins
     - 2.69
     -
   * - register clock pins behind the 33 register gates (6,835 registers)
     - 3.05
     - every edge that the gate lets through
   * - register clock pins on the plain tree (928 registers)
     - 1.48
     - every edge
   * - register gate cells (33 gates, 431 copies)
     - 1.69
     - 0.56 mW at every edge, the rest at enabled edges
   * - tree cells
     - 2.87
     - every edge (0.73 mW of it is the gate copies' clock pins on the ribs)
   * - bank gates and pin buffers
     - 0.23
     - enabled edges
   * - register data
     - 2.75
     - data toggles
   * - combinational logic (9.88 mW in the search engine)
     - 10.84
     - data toggles
   * - total
     - 112.97
     -

Every register gate is enabled by its stage's valid bit or by the event
that brings its data, and each passes the edges that the schedule asks for: the list 0 lanes 56 of a
candidate's 64 cycles, list 1's 49, the SAD array's 40 and the cost pass's
9 or 16. No gate loads in more steps than its registers are read in. A
gate cell costs about 2.8 uW whether it is enabled or not (1.2 uW in the
cell and 1.6 uW for its 2.35 fF clock pin on the rib), and an enabled edge
costs 46 to 463 fJ, most of it in the registers' clock pins.

The register gates, their registers, the share of its clock's edges that
each lets through, and the slots in which its registers load and are read
are in the table below. The slot of search step t (0 to 39) is t, that of
cost step k (0 to 15) is 48 + k, and the nine list 1 pairs of the cost pass
issue in slots p = 48, 49, 51, 53, ..., 63.

.. list-table:: Register clock gates in the workload (release 1.4, runs PD1 and PD2)
   :header-rows: 1
   :widths: 30 12 10 24 24

   * - Gate
     - Registers
     - Enabled share
     - Loads (slots of the interval)
     - Read
   * - ``u_engine.u_align0.u_gate``
     - 272
     - 0.599
     - 56: slot t + 2, 50 + k
     - by the horizontal stage, 56
   * - ``u_engine.u_align1.u_gate``
     - 336
     - 0.525
     - 49: slot t + 2, p + 2
     - by the horizontal stage, 49
   * - ``u_engine.u_cost.u_buffer.u_gate``
     - 576
     - 0.098
     - 9: slot p + 4 (52, 53, 55, ..., 67)
     - by the cost pass's vertical stage in slots 53 + k, 16
   * - ``u_engine.u_cost.u_difference_gate``
     - 146
     - 0.173
     - 16: slot 54 + k
     - by the sum in slot 55 + k
   * - ``u_engine.u_cost.u_hold_gate``
     - 132
     - 0.173
     - 16: slot 53 + k
     - in slot 54 + k
   * - ``u_engine.u_cost.u_original_gate``
     - 128
     - 0.173
     - 16: slot 53 + k
     - in slot 54 + k
   * - ``u_engine.u_cost.u_second_gate``
     - 128
     - 0.088
     - 8: slot 53 + k, k even
     - in slot 54 + k
   * - ``u_engine.u_cost.u_vertical.u_gate``
     - 128
     - 0.173
     - 16: slot 53 + k
     - by the difference stage in slot 54 + k
   * - ``u_engine.u_descriptor_gate``
     - 47
     - 0.013
     - once, at the start
     - in every slot of the candidate
   * - ``u_engine.u_horizontal0.u_gate``
     - 384
     - 0.599
     - 56: slot t + 3, 51 + k
     - by list 0's vertical stage, 56
   * - ``u_engine.u_horizontal1.u_gate``
     - 480
     - 0.525
     - 49: slot t + 3, p + 3
     - by list 1's vertical stage (40), the row buffer and the cost pass's
       vertical stage (9 pairs)
   * - ``u_engine.u_read0.u_rows_gate``
     - 384
     - 0.599
     - 56: slot t + 1, 49 + k
     - by list 0's alignment in the next slot, 56
   * - ``u_engine.u_read1.u_rows_gate``
     - 448
     - 0.525
     - 49: slot t + 1, p + 1
     - by list 1's alignment in the next slot, 49
   * - ``u_engine.u_sad.g_store[0].u_store_gate``
     - 75
     - 0.013
     - once, in slot 8d + 14
     - by the early stop (row 2) and the error surface in slots 46 and 47
   * - ``u_engine.u_sad.g_store[1].u_store_gate``
     - 75
     - 0.013
     - once, in slot 8d + 14
     - by the early stop (row 2) and the error surface in slots 46 and 47
   * - ``u_engine.u_sad.g_store[2].u_store_gate``
     - 75
     - 0.013
     - once, in slot 8d + 14
     - by the early stop (row 2) and the error surface in slots 46 and 47
   * - ``u_engine.u_sad.g_store[3].u_store_gate``
     - 75
     - 0.013
     - once, in slot 8d + 14
     - by the early stop (row 2) and the error surface in slots 46 and 47
   * - ``u_engine.u_sad.u_accumulate_gate``
     - 75
     - 0.429
     - 40: slot t + 6
     - by the next accumulation, the minimum, the stores and the error
       surface
   * - ``u_engine.u_sad.u_tree_gate``
     - 365
     - 0.429
     - 40: slot t + 5
     - by the accumulation, 40
   * - ``u_engine.u_vertical0.u_gate``
     - 128
     - 0.599
     - 56: slot t + 4, 52 + k
     - by the SAD tree (40) and the cost pass's list 0 hold (16)
   * - ``u_engine.u_vertical1.u_gate``
     - 160
     - 0.429
     - 40: slot t + 4
     - by the SAD tree, 40
   * - ``u_fill.u_hold_gate``
     - 128
     - 0.310
     - every accepted fill beat (2,048)
     - by the bank write one fill cycle later
   * - ``u_job.u_beat_gate``
     - 256
     - 0.070
     - every accepted beat (762 in the workload)
     - by the decode in the next cycle, the queue's write and the held
       candidate
   * - ``u_job.u_config_gate``
     - 274
     - 0.008
     - configuration beat 1 (60 in the workload)
     - by the rate term in every cycle and at every start
   * - ``u_queue.g_entry[0].u_gate``
     - 262
     - 0.011
     - each beat parked in entry i
     - when the entry is written into the macro
   * - ``u_queue.g_entry[1].u_gate``
     - 262
     - 0.011
     - each beat parked in entry i
     - when the entry is written into the macro
   * - ``u_queue.g_entry[2].u_gate``
     - 262
     - 0.011
     - each beat parked in entry i
     - when the entry is written into the macro
   * - ``u_queue.g_entry[3].u_gate``
     - 262
     - 0.011
     - each beat parked in entry i
     - when the entry is written into the macro
   * - ``u_queue.u_wdata_gate``
     - 256
     - 0.043
     - each macro write
     - by the macro at the next edge
   * - ``u_result.g_entry[0].u_gate``
     - 64
     - 0.002
     - each result parked in place i
     - when it moves to the port register
   * - ``u_result.g_entry[1].u_gate``
     - 64
     - 0.002
     - each result parked in place i
     - when it moves to the port register
   * - ``u_result.g_entry[2].u_gate``
     - 64
     - 0.002
     - each result parked in place i
     - when it moves to the port register
   * - ``u_result.u_res_gate``
     - 64
     - 0.013
     - each result that enters the port register
     - at the port while ``res_valid`` is high

Each macro's clock edges, the share of cycles with its enables high and its
power are:

.. list-table:: Macro clocks and accesses in the workload (release 1.4, run PD1)
   :header-rows: 1
   :widths: 28 30 30 12

   * - Macro
     - Clock edges
     - Enable high (share of cycles)
     - Power (mW)
   * - ``u_queue.u_sram.u_ram``
     - clk 2.000 a core cycle
     - ce_in 0.1265 (1424 cycles), we_in 0.0412 (464 cycles)
     - 3.769
   * - ``u_win0.u_bank[0].u_sram.u_ram``
     - rclk 0.950 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.4726 (5320 cycles), wen_in 0.0384 (256 cycles)
     - 1.975
   * - ``u_win0.u_bank[1].u_sram.u_ram``
     - rclk 0.920 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.4576 (5152 cycles), wen_in 0.0384 (256 cycles)
     - 1.918
   * - ``u_win0.u_bank[2].u_sram.u_ram``
     - rclk 0.870 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.4328 (4872 cycles), wen_in 0.0384 (256 cycles)
     - 1.815
   * - ``u_win0.u_bank[3].u_sram.u_ram``
     - rclk 0.860 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.4278 (4816 cycles), wen_in 0.0384 (256 cycles)
     - 1.795
   * - ``u_win0.u_bank[4].u_sram.u_ram``
     - rclk 0.950 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.4726 (5320 cycles), wen_in 0.0384 (256 cycles)
     - 1.962
   * - ``u_win0.u_bank[5].u_sram.u_ram``
     - rclk 0.920 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.4576 (5152 cycles), wen_in 0.0384 (256 cycles)
     - 1.909
   * - ``u_win0.u_bank[6].u_sram.u_ram``
     - rclk 0.870 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.4328 (4872 cycles), wen_in 0.0384 (256 cycles)
     - 1.828
   * - ``u_win0.u_bank[7].u_sram.u_ram``
     - rclk 0.860 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.4278 (4816 cycles), wen_in 0.0384 (256 cycles)
     - 1.810
   * - ``u_win1.u_bank[0].u_sram.u_ram``
     - rclk 1.049 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.5223 (5880 cycles), wen_in 0.0384 (256 cycles)
     - 2.179
   * - ``u_win1.u_bank[1].u_sram.u_ram``
     - rclk 1.049 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.5223 (5880 cycles), wen_in 0.0384 (256 cycles)
     - 2.176
   * - ``u_win1.u_bank[2].u_sram.u_ram``
     - rclk 1.049 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.5223 (5880 cycles), wen_in 0.0384 (256 cycles)
     - 2.161
   * - ``u_win1.u_bank[3].u_sram.u_ram``
     - rclk 1.049 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.5223 (5880 cycles), wen_in 0.0384 (256 cycles)
     - 2.158
   * - ``u_win1.u_bank[4].u_sram.u_ram``
     - rclk 1.049 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.5223 (5880 cycles), wen_in 0.0384 (256 cycles)
     - 2.144
   * - ``u_win1.u_bank[5].u_sram.u_ram``
     - rclk 1.049 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.5223 (5880 cycles), wen_in 0.0384 (256 cycles)
     - 2.145
   * - ``u_win1.u_bank[6].u_sram.u_ram``
     - rclk 1.049 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.5223 (5880 cycles), wen_in 0.0384 (256 cycles)
     - 2.149
   * - ``u_win1.u_bank[7].u_sram.u_ram``
     - rclk 1.049 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.5223 (5880 cycles), wen_in 0.0384 (256 cycles)
     - 2.152

Three kinds of edge carry work that nothing takes. The block queue's clock
pin sees every edge, although ``ce_in`` is high in 1,424 of the workload's
11,258 cycles. A candidate with ``refine_en`` low keeps its 40 search steps,
although its offset is (0, 0) whatever they find (21 of the workload's 120
candidates), and so does a stopped candidate from the moment its stop is
known (18 candidates). The stop is known from slot 31, because the
``dy = 0`` row group's costs are stored at the end of slot 30, so a stopped
candidate can skip the reads of steps 32 to 39 and the later stages of
steps 25 to 31. Finally, list 1 reads four words of both rows in every
step, although a column offset below 4 leaves the fourth word unread in the
search, and one below 6 in the cost pass (2,240 of 4,800 search steps and
819 of 1,080 cost steps). The workload has no invalid candidate, so holding
those saves nothing in it.

Changes
~~~~~~~

A saving is the edges that a change removes times the energy of an edge,
less the power of any new gate cell (2.8 uW a copy). A window bank read
costs 2 x (1.345 + 0.009) pJ = 2.708 pJ, the second term being its gate and
pin buffer. Areas are Liberty cell areas, with new logic counted in
two-input cells of 0.087 um2.

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Change
     - Derivation
     - Saving (mW)
     - Area (um2)
   * - a, the queue's clock through an ICGx8DC enabled by ``ram_ce_q``, in
       place of its BUFx6f pin buffer (four stages kept)
     - 2 x (11,258 - 1,424) edges x 1.345 pJ over 8,338.48 ns = 3.172 mW,
       and 0.013 mW in the tree (the buffer's 21.5 uW, less 8.8 uW for the
       gate, its gated pin net and its 6.39 fF clock pin on the side driver)
     - 3.185
     - 0.64
   * - c3, hold the search of a candidate with ``refine_en`` low (the bank
       enables at the request, the lane, tree and accumulator gates at each
       stage, the valid bits running on)
     - 21 candidates x (560 bank reads x 2.708 pJ + 204 pJ of register
       loads), less a gate for the tree's control registers
     - 4.331
     - 2.41
   * - c4, read list 1's fourth word only where the column offset needs it
     - (2,240 + 819) steps x 2 bank reads x 2.708 pJ
     - 1.987
     - 1.49
   * - c2, hold a stopped candidate's steps of ``dy`` 1 and 2 from slot 31,
       on c3's logic and one flag register
     - 18 candidates x (112 bank reads x 2.708 pJ + 60 pJ of register loads)
     - 0.782
     - 1.76
   * - b, narrower enables for the parts of four gates that go unread
       (the row buffer's oldest row, list 1's lanes 16 to 19 and their
       samples in the cost pass, the job beat's upper half in headers)
     - 624, 1,080 and 238 loads of 32 to 192 registers, less 7 copies
     - 0.052
     - 2.68

The holds of c2 and c3 also quiet the logic behind the held registers,
which is not counted. Taken together, c2, c3 and c4 overlap in 640 bank
reads (0.208 mW).

Change a alone gives 109.78 mW, 1.72 mW under 111.5 mW and 2.20 mW under
the goal, for 0.64 um2. Trial TP15, which built it, read 109.86 mW in the
sign-off power check. c4 would add 1.99 mW for about 1.5 um2 and touches
only list 1's bank enables. c3 and c2 save more but reach into seven stages
of the engine's control, and c3's saving follows the share of candidates
with ``refine_en`` low, which the configuration sets, not the design. The
b changes cost more in copies and risk than their 0.05 mW.

Release 1.5
~~~~~~~~~~~

Release 1.5 takes change a alone, with the block queue's gate in the
clock gate wrapper as the banks' read gates are, its test enable on
``scan_en`` and its reset term opening it in reset. The queue's offsets
with the gate are derived in *Read side*. The decision rests on a measured
figure, not on the derivation. The changed RTL was taken in a scratch copy
through synthesis, the tree and routing (trial TP15), and the sign-off
power check simulated the workload on that netlist. It read 109.86 mW,
under the 111.5 mW that the change had to reach, with none of the tree
settings of run W14. On the same layout setup at SS_aged was +27.1 ps,
hold +5.9 ps, the skew 20.4 ps and the port registers within 10.7 ps of
their clock's mean arrival, with 1,163 hold insertions and 58 buffers above
the leaves. Changes b to c4 are left for a later release. Each reaches into
the engine's read or stage control and would need its own trial, mutant
draws and proofs, while a alone holds the goal with 2.1 mW to spare.

The gate adds an ICGx8DC (0.700 um2) and frees the BUFx6f (0.146 um2), so
the change itself costs 0.55 um2 of cells. Synthesis and repair of the new
netlist move the cell area by more than that either way, so the cell area
goal (below 9,155 um2) and the floorplan check's utilization band are
judged on the release layout.

Release 1.5 keeps release 1.3's goal for the clock wire below M6, 22.46 um,
plus 30.3 nm for each descent that new gates add. The queue's gate stands
where the pin buffer stood, and its clock input takes the place of the
buffer's input as the one descent on the west side driver's net. Its output
drives the pin on a leaf net, which the count leaves out. No other gate is
added, so the goal stays at 22.46 um. TP15 read 22.59 um in 723 descents.
Four buffer outputs above the leaves carried 165 to 279 nm each, because
the router had reached M5 over 250 nm of M4 beside an M5 strap: the tree
stage kept each buffer's input strip clear of the straps, but not its
output. With the output strip of every buffer above the leaves kept clear
too, the same placement read 21.55 um in 724 descents (trial TP16), with
setup at +28.4 ps, hold at +5.5 ps and 109.90 mW in the sign-off power
check. The limit of zero stays open. Run SO14 rebuilt TP16's layout byte
for byte from a clean checkout and signed it off with these figures.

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
overflow and no router marker. After freeze, an RTL change needs a reason from
a report, a review or a failing test. Release 1.5 changes
``rtl/cme_block_queue.sv`` for the power goal, with the sign-off power report
as the reason (section *Power at its cause*). Release 1.6 changes
``rtl/cme_fill_port.sv`` so that a core reset clears the fill side's load
state, for a power-up with ``core_rst_n`` alone that hung the block from about
one random start in five (record *Power-up with the core reset alone (PU1 to
PU10)*). The core reset now sets all eight load-state registers of the fill
port, both outlines stay, and the 16-lane synthesis has 49,615 cells.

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

In release 1.2 the released RTL and testbench stayed as they were: the RTL
and testbench changes were patches in ``eco/``, which make applied to a
copy in ``build/eco1/src`` (commit 2be528a). Release 1.3 applies the two
patches, unchanged, to ``rtl/`` and ``tb/``, builds its layout from them,
and retires the ECO's patches, stage and configuration. In release 1.2 the
layout change was the scripted stage
``flow/eco1.tcl`` on release 1.1's routed database, which make rebuilt from
the frozen scripts and held to the DEF of run D16. The stage added AND4,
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

Eight-lane derivative
---------------------

``cervera_me_l8`` is the same block at ``LANES`` = 8: the same function,
ports, clocks, modes, corners and limits, built from the same RTL and
testbench, on an outline of its own. Its top is a wrapper in
``rtl/cervera_me_l8.sv`` that sets the parameter, so its netlist, layout and
views carry its own cell name. It takes one candidate every 120 cycles
(limit 128) and returns each result within 145 cycles of acceptance
(planned 149 at worst, limit 160). The 16-lane block stays as it was
released in 1.5.

Schedule at 8 lanes
~~~~~~~~~~~~~~~~~~~

A row step at 8 lanes covers half a block row, columns 0 to 7 (half 0) or 8
to 15 (half 1). The half is a control bit that travels with the row step
beside its step number, and the window reads of half 1 are the reads of
half 0 eight columns further on, which is one bank word. List 0 needs 9
samples a row and list 1 needs 13, so one two-row read of two or three
consecutive words serves each half, as four words do at 16 lanes.

The engine counts its steps in three fields and a phase, and every stage
takes its control from these, never from a slot number:

.. list-table::
   :header-rows: 1

   * - Field
     - Search phase
     - Cost phase
   * - row
     - even block row 0 to 14 (``2 * row``)
     - block row 0 to 15
   * - half
     - columns 0 to 7, then 8 to 15 (8 lanes only)
     - columns 0 to 7, then 8 to 15 (8 lanes only)
   * - vertical offset
     - ``dy`` from -2 to 2
     - none

Within one vertical offset the search steps through the eight even rows of
half 0 and then of half 1, so a vertical offset takes 16 steps at 8 lanes
and 8 at 16. The five SAD trees each take 8 absolute differences at 8 lanes
and accumulate both halves into the same 25 sums, so the sums, their widths
and the minimum are those of 16 lanes. The minimum of a vertical offset is
taken after its last step, the 16th at 8 lanes. The early stop of ECO 1 is
decided once the ``dy = 0`` group has been summed, after step 47 at 8 lanes
(step 23 at 16).

The cost pass runs half by half: all 16 rows of half 0, then all 16 rows of
half 1 (design review D2). Each half repeats the 16-lane pattern: nine list 1
row-pair reads into the three-row buffer, at the half's steps 0, 1, 3, 5,
..., 15, and one block queue word, two rows of the original, every second
step. The buffer, its row-pair choice and the queue's port schedule are
those of 16 lanes, and each queue word is read once for each half. The
cost of the candidate accumulates over both halves.

.. list-table:: Engine slots, from the start (slot ``s`` is cycle start + 2 + ``s``)
   :header-rows: 1

   * - Operation
     - 16 lanes
     - 8 lanes
   * - search steps
     - 0 to 39
     - 0 to 79
   * - minimum of a vertical offset
     - 14, 22, 30, 38, 46
     - 22, 38, 54, 70, 86
   * - early stop known (``E(0, 0)`` stored)
     - 30
     - 54
   * - neighbour costs, divider, sub-pel offsets
     - 47, 48, 49
     - 87, 88, 89
   * - cost steps
     - 48 to 63
     - 88 to 119
   * - list 1 row-pair issues
     - 48, 49, 51 to 63 (odd)
     - 88, 89, 91 to 103 (odd); 104, 105, 107 to 119 (odd)
   * - block queue reads
     - 51, 53, ..., 65
     - 91, 93, ..., 121
   * - done
     - 71
     - 127
   * - start to done (``DONE_LATENCY``)
     - 73 cycles
     - 129 cycles
   * - interval (``CAND_INTERVAL``)
     - 64
     - 120

The gap between the last search step and the first cost step is 8 slots at
both lane counts, because the minimum, the error surface and the divider
take the same stages after the last search step. The done pulse comes 9
cycles into the next candidate's interval at both lane counts, so the two
engine entries and four credits of the sequencer serve both.

.. list-table:: Latency budget at 8 lanes, from the candidate beat's handshake to ``res_valid``
   :header-rows: 1

   * - Part
     - Planned (cycles)
     - Design (cycles)
   * - acceptance to start (acceptance window)
     - 16
     - 1 to 14
   * - start to the first issue
     - 2
     - included below
   * - search steps
     - 80
     - included below
   * - decision gap
     - 8
     - included below
   * - cost steps
     - 32
     - included below
   * - last cost issue to the result, with the row buffer
     - 11
     - included below
   * - start to the engine's result
     -
     - 129
   * - cost, best and result FIFO
     -
     - 2
   * - total (limit 160)
     - 149
     - at most 145

The acceptance window (14 cycles), the write buffer of four beats and the
four credits keep their sizes. The acceptance window falls in the previous
candidate's cost pass at both lane counts, where the block queue gives
every other cycle to the writes, so a header, eight data beats and the next
candidate still fit in it.

Size and outline at 8 lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL was frozen at commit a53da39, the last change to
``rtl/`` for the eight-lane schedule. Its synthesis at freeze (run L11) has
31,952 cells, 5,891 of them registers, and 4,628.4 um2 of cells beside
6,050.4 um2 of macros. The outline follows as at 16 lanes, but the
allowance for the scan swap, the tree and repair is the growth measured on
the 16-lane block instead of a guess: release 1.5's 6,946.8 um2 of
synthesized cells routed to 9,058.1 um2 (run SO14), 30.4% more.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - synthesized cells
     - 4,628.4
   * - growth to the routed layout (30.4%)
     - 1,407.0
   * - 16 window banks and the block queue (by LEF)
     - 6,050.4
   * - core at 66%
     - 18,312.0

A 3:2 core of that area, rounded up to whole sites of 0.054 um and rows of
0.27 um, is 165.78 by 110.70 um, and the 2.16 um margin gives a die of
170.10 by 115.02 um (19,565 um2, against 24,257 um2 at 16 lanes). The goal
``die_area_um2`` in the derivative's sign-off configuration holds it. The
derivative's own layouts grew 34% rather than 30.4% (runs L4 and L10 of
the record *Eight-lane floorplan (L1 to L10)*), so its routed layout stands
at about 67% utilization, inside the floorplan check's band of 63% to 69%.

The plan expected about 50,000 cells at 8 lanes. The derivative's first
layout of the frozen RTL and outline (run L11) holds 44,931 cells besides
the macros, with fill and taps left out, against 64,779 at 16 lanes, so the
planned size is corrected to about 32,000 synthesized and 45,000 routed
cells. Nothing was added or cut for it.

Floorplan at 8 lanes
~~~~~~~~~~~~~~~~~~~~

The 16-bank row is 173.76 um long and the derivative's core is 165.78 um
wide, so each window takes a row of its own. List 0's four mirrored pairs
(``MY`` and ``R0``, 86.88 um) stand under a 36-row north strip at the west,
as at 16 lanes. List 1's pairs stand on a 36-row south strip at the east,
flipped north to south (``R180`` and ``MX``), so their read pins face the
engine and their clock and enable pins face the strip, which holds list 1's
write side and its banks' clock cells. The block queue stands flush with the
south edge, 2 um west of list 1's row, its pins facing west toward the job
port and the cost stage. The south row with the queue is 122.13 um long,
and 43 um of the core's width stays west of the queue for the job port,
sequencer and result port.

The floorplan stage checks the rows against the core before it places the
macros. The queue's top is 20.58 um below list 0's row, and where the two
window rows overlap in x, 24.06 um of rows lie between them (89 rows) for
the alignment crossbars, the interpolation lanes, the SAD array and the
cost pass. A trial global route of the first placement (run L3) left no
overflow, with the tightest cell at 119% over list 0's east bank, against
122% at 16 lanes.

The job, result, scan and core reset pins are on the west edge on M4, and
the fill port and both clock pins on the north edge on M7, on the kit's
tracks. The derivative has no earlier footprint, so each group is spread by
query over a stretch of its edge chosen from the data flow (record
*Eight-lane floorplan (L1 to L10)*).

The plan proposed a register stage beside list 1's banks for the write
data that cross the die on ``fill_clk``. The fill port's own registers
serve instead: on the routed layout with the planned tree (run L4) the
worst write paths to list 1's banks keep +567.9 ps of the 1250 ps period,
more than the 16-lane block's +409.6 ps to its far bank. So the RTL keeps
one design for both lane counts, and the 530 ps input budget is still
spent only up to the port registers.

The power grid is the 16-lane scheme over the new macro places: M5 straps
every 5.4 um over the cells and every 2.4 um over the banks and the queue,
M8 every 10.8 um and M9 every 21.6 um.

.. figure:: images/layout_l8.png
   :alt: Routed layout of the eight-lane derivative

   The derivative's routed layout RM4, drawn by ``make l8-picture``: list
   0's row under the north strip at the west, list 1's flipped row on the
   south strip at the east, the block queue west of it, and the clock trees
   on M6 (red) and M7 (blue).

Clock trees at 8 lanes
~~~~~~~~~~~~~~~~~~~~~~

The trees follow the plan of *Clock schedule and tree* on the derivative's
outline, with the spine under the clock pins at x = 84.9 um. List 0's bank
gates hang on an early driver in the north strip, as at 16 lanes. List 1's
banks stand flipped on the south strip, about 100 um from the roots, so
each clock reaches them over a repeater by the trunk driver and two early
drivers in the south strip, each serving its four nearest banks. A bank
pin there is driven by its own gate, an ICGx8DC, with no pin buffer, so it
keeps four stages: root, repeater, early driver and gate.

=====================================  ==============  ==============
Tree net (SS_aged, extracted)          Wire (um)       Worst slew (ps)
=====================================  ==============  ==============
root net, ``core_clk``                 113             35.4
repeater net                           92              40.8
early net, list 1                      29 to 34        35.2
=====================================  ==============  ==============

Without the repeater the root net reached list 1's early driver over 184
um and its input saw 70 ps. That tree (L14) met every stage count but
missed the skew goal of 25 ps at 36.9 ps. The west outer rib segments of
ribs 1 to 3 lie under the densest register field, the job port and the
queue's write buffer, and came late: their one spine driver carried seven
rib drivers, and each rib driver fed 23 to 28 leaf cells. The tree of L17
cuts those segments in three, gives no spine driver more than four rib
drivers, places the inner lower spine drivers north of the queue and list
1's row, and joins a segment of two leaf cells to its neighbour. It read
21.0 ps at SS_aged (15.1 at TT, 14.5 at FF) with 59 buffers above the
leaves, and the record *Eight-lane closure (L11 to L14)* gives the runs.

The fill port's control registers stand in a placement fence in the north
strip by the fill pins, since the placer once put them under list 1's row
and the one late ``fill_clk`` branch reached their leaf over 110 um, with
75 ps of slew. No rib segment holds more than 320 registers, which cuts
the north rib's east half in two. The release layout RM4 reads 21.2 ps at
SS_aged with 59 buffers above the leaves (record *Layouts of the reset mend
(RM1 to RM6)*).

Own goals at 8 lanes
~~~~~~~~~~~~~~~~~~~~

The derivative keeps the 16-lane block's tree rules, so its own goals are
the block's, held by the same checks on its layout. The skew goals were in
its sign-off configuration before its first routed run. The others were
written down here after the first routed runs (L4 and L11), from the tree
plan above.

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Held by
   * - clock skew within one clock
     - at most 25 ps
     - ``clock_skew_ns`` in the sign-off configuration (21.2 ps on RM4)
   * - port registers against their clock's mean arrival
     - within 30 ps
     - ``port_skew_ns`` in the sign-off configuration
   * - stages from the port
     - 6 to every ``core_clk`` register, 10 to every ``fill_clk``
       register, 4 to every bank and queue clock pin
     - the tree stage and ``make l8-clock-level-check``
   * - buffers above the leaves
     - at most 60 (59 on RM4, with list 1's repeater and two early drivers
       a clock)
     - ``make l8-clock-level-check``
   * - hold insertions
     - at most 1,500, since the pads sit at the same bank pins and ports as
       at 16 lanes
     - ``make l8-hold-insertion-check``
   * - clock wire below M6 above the leaves
     - 0 (open); at most the 16-lane block's 29.8 nm for each descent
     - ``make l8-clock-layer-check`` (18.61 um in 592 descents on RM4, 31.4
       nm each, over the bound; L17 had 28.7 nm)
