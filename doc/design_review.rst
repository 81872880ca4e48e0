Design review
=============

The plan was reviewed twice, and its ECO 1, release 1.3 and release 1.5
sections once each, by readers who had no part in it and worked concrete
cases through it. Each row gives the failing case they showed, its
severity, the fix now in the specification (or the reason for none) and the
bench run or flow run that covers it. Bench runs are named by their plusargs
(``+test=NAME``) in the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - List 1 fraction 12/16 with a sub-pel result of +6/16 needs rows Y+1
       and Y+2 in every cost row, but the first cost read is issued before
       the divider has its result. The same happens upwards for fraction 0
       and -3/16, and sideways when the carry is -1 at a word boundary.
     - serious
     - The carry can only go one way for a given initial fraction, so the
       cost pass reads the 18 rows that cover both outcomes into a
       three-row buffer and picks the pair at vertical interpolation. It
       reads from one sample left of the refined column.
     - ``+test=subpel`` (fractions 0, 3, 8, 12, 15 with sub-pel results of
       both signs and ±8, every result against the model)
   * - R2
     - A block packet and its first candidate arrive in the acceptance
       window, when the single-port block queue is free only every other
       cycle. The candidate is accepted late and the interval exceeds 64.
     - serious
     - A four-beat write buffer in front of the block queue takes block
       beats at full rate and writes them in free cycles.
     - ``+test=workload`` with blocks of 1, 2 and 8 candidates,
       ``FIGURE candidate_cycles``
   * - R3
     - A reset asserted while a port is busy lets three more transfers
       complete, which are then lost.
     - serious
     - Superseded by case 1 of the second review. The ports are gated by
       the synchronized reset, so a transfer can complete only at the first
       two edges after the input falls, and is discarded with the rest of
       the domain's state. The specification states this window.
     - ``+test=reset_core``, ``+test=reset_fill``
   * - R4
     - With ``res_ready`` low and one free result place, a candidate that
       starts while another is still in flight finds the result FIFO full.
     - serious
     - A credit is taken when a candidate starts and returned when its
       result leaves the FIFO.
     - ``+test=backpressure``
   * - R5
     - A load of the wrong length either hangs the block or shifts every
       later load.
     - serious
     - A load ends at ``fill_tlast`` or its 512th beat. An overlong load's
       extra beats are dropped up to the next ``fill_tlast``. A bad load
       still hands the window over, and candidates on it return invalid.
     - ``+test=swap`` (short load, long load, ``fill_tdest`` change in
       mid-load, each followed by a good load)
   * - R6
     - Sixteen banks of 8.36 um with 8 um channels make 197.8 um, which a
       192 um wide core cannot hold.
     - serious
     - Channels kept free of cells and only about 5 um wide, with M5 to M7
       routed over the banks. The fit is checked when the outline is set,
       with the list 1 window moving to the south edge as the fallback.
     - floorplan check in CI (row 173.76 um in a 185.22 um core, 5 um
       channels free of cells); global route with no overflow and a clean
       detailed route (run D10)
   * - R7
     - Scaling the delay tables slows early paths too, so some setup and
       hold checks become looser than stock SS with OCV.
     - serious
     - At ``SS_aged`` the early cell derate is 0.95/1.04, so early delays
       equal stock with OCV and late ones are 1.092 times stock.
     - the aged-view arc check, shown once to fail on an unscaled library
   * - R8
     - A configuration packet held until earlier candidates finished cost
       about 12 idle cycles.
     - minor
     - The rate term and the enables travel with each candidate from its
       acceptance.
     - ``+test=config``
   * - R9
     - The bounds check covered list 1 only, so a list 0 block needing row
       66 wrapped to row 0 and returned valid.
     - minor
     - Both lists are checked, and an outside candidate returns invalid.
     - ``+test=edges``
   * - R10
     - A register behind a clock gate whose enable is cleared by reset never
       sees its reset.
     - minor
     - The clock-gate wrapper ORs the reset into the enable.
     - ``make xcheck`` (no control output unknown after reset),
       ``make bench-random-start``, and the sign-off command's gate
       simulation from random starts (run SO2)
   * - R11
     - Bank clock pins at the closed end of a 35 um channel see about 59 ps
       of slew.
     - minor
     - A strip of full-width rows between the banks and the north edge holds
       the banks' clock leaf buffers and the fill registers.
     - ``make clock-slew-check`` at every clock-tree pin, each corner and
       mode (37.2 ps worst at SS_aged, run D10); the banks' 32 read and
       write clock gates lie in the north strip (y from 116.64 um, above
       the banks' tops at 115.97 um, in run D10)
   * - R12
     - An interval averaged over window swaps misses 64.
     - minor
     - The interval is defined in steady state between swaps, and the swap
       stall is stated.
     - ``+test=workload``; ``+test=swap`` prints the stall

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An asynchronously asserted reset reaches ordinary flops, clock-gate
       enables and port gates at slightly different times. A fill reset just
       before an edge clears the list select but not the write valid, and
       the next write lands in the list 0 window that stays in use.
     - serious
     - Assertion and release are both synchronized by two flops, and every
       register, enable and port gate takes the synchronized reset as a
       timed path. The minimum reset length includes the extra cycles.
     - ``+test=reset_fill``, ``+test=reset_core``, the constraints' reset
       paths (timed as ordinary synchronous paths)
   * - S2
     - A reset just after a load's last beat either keeps or loses the load,
       and the ports cannot tell which.
     - serious
     - Each reset is crossed into the other domain, and either one
       discards both windows once reads in flight end. Both windows are then
       reloaded.
     - ``+test=reset_handover``
   * - S3
     - The horizontal sub-pel offset is needed at horizontal interpolation,
       two cycles before the divider delivers it, and the interval has no
       slack.
     - serious
     - The engine decides the minimum in one stage and registers the sub-pel
       step in slot 49, one slot before the cost pass aligns its first row
       pair, so the carry and the new fraction are there in time. The cost
       pass shares the search's list 1 horizontal lanes and has its own
       vertical lanes behind the three-row buffer. No sample delay was
       needed, and the interval stays 64.
     - ``+test=subpel``, ``FIGURE latency_cycles`` (89 in the workload run)
   * - S4
     - A prefetched list 0 load blocks the single fill stream while the next
       header releases only list 1, and the block hangs.
     - serious
     - Loads must arrive in the order in which headers release the
       windows. The specification states the rule and the testbench checks
       its own stimulus against it.
     - ``+test=swap``
   * - S5
     - No rule said when a block queue slot may be rewritten, so a new block
       could replace originals still being read.
     - serious
     - The header names its slot, and a slot may be rewritten only after the
       result of its block's last candidate has been received.
     - ``+test=workload`` (slot use checked by the bench)

Review of ECO 1
---------------

ECO 1 adds the early stop of the bilateral search to release 1.1's routed
layout. The review worked through the function, the timing of the stop flag
(``E(0, 0)`` is stored 16 issue slots before the last minimum), enable
changes between candidates, resets, shift mode and invalid candidates, and
found them sound. The three faults it showed are below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The stop joins the force-to-centre condition, which changes the next
       state of the 16 offset registers. Each of their cones holds the
       25-way compare on 23-bit keys, so copying the cones from the
       resynthesized netlist by register name would add several hundred
       cells around the crowded centre and load the ``row_sums`` and
       ``best_key_q`` nets twice on the critical path.
     - serious
     - The netlist change is a gate-level patch of four gates and a
       repeater between the stored ``E(0, 0)`` bits, ``refine_en_q`` and the
       two functional loads of ``refine_en_q``. No flop is added, and the
       equivalence checker proves the patched netlist equal to the
       resynthesized patched RTL.
     - run EC2 (5 cells added, 15 nets rerouted, setup +25.0 ps at SS_aged
       in sign-off), the frozen check and ``make eco-equiv``
   * - E2
     - Candidate 0 (not stopped) costs 1,000, and candidate 1, the last, is
       refined to (1, 0) with a sub-pel step at cost 900, so its best index
       is 1. Stopped, it is scored at its initial position at 1,100, and the
       best index becomes 0. The plan said that only ``dx``, ``dy``, ``sx``,
       ``sy`` and the cost change.
     - minor
     - The interface page says that the best index on the last result of a
       block can change too, also when only an earlier candidate was
       stopped.
     - ``+test=config +seed=4 +then=early_stop +then_seed=13``, whose second
       part is the early stop test (blocks of both shapes, every field
       against the model)
   * - E3
     - An ECO target of "no worse than release 1.1" for the clock wire below
       M6 would pass release 1.2 with 26.99 um of it, against the
       requirement of none.
     - minor
     - The limit stays at zero, with the miss in the pending list at the
       ECO's figure. No increase over release 1.1's 26.99 um is a separate
       figure of the ECO.
     - ``make eco-layout-checks`` (26.99 um in run EC2, no increase)

Review of the release 1.3 clock plan
------------------------------------

Release 1.3 builds its clock trees to a plan (specification, *Clock schedule
and tree*). The plan was reviewed against release 1.2's layout and timing.
The four faults it showed are below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Ribs that drive leaf buffers and clock gates alike, with each gate
       driving leaf buffers of its own, put every gated register one gate
       (41 to 62 ps at SS_aged, 19 to 27 ps at FF) behind its ungated
       neighbour. Paths from gated registers such as ``row_sums`` into the
       25-key compare and the ungated ``best_key_q`` and ``dx_index`` lose
       that setup against +25.0 ps, short paths from ungated to gated
       registers need 19 to 27 ps more hold, and ``job_ready_q`` (ungated)
       and ``beat_q`` (gated) lie 41 to 62 ps apart against 37 ps of port
       skew. A single root buffer at the north end cannot drive a 120 um M7
       spine with 20 rib drivers (about 130 ps of slew).
     - serious
     - A gate is a stage of its own: each leaf cluster of a gate's registers
       takes a copy of the gate on the same rib as the leaf buffers, so every
       register sees the same stages, six on ``core_clk`` as built (root,
       trunk, side, spine and rib drivers, leaf cell). The tree is fed at
       the middle of the register field over an M7 trunk, and no net of it
       reaches more than about 50 um. Goals: skew at most 25 ps, port
       registers within 30 ps of the mean arrival. The copies' clock pins,
       which switch on every edge, keep the power goal open (run record
       *Power below release 1.2's (W1 to W15)*).
     - sign-off groups clocks (skew, port skew) and slack (setup at SS_aged)
       on the release 1.3 layout (run SO10);
       ``make clock-level-check`` (the stages from each clock port)
   * - H2
     - The clock-wire goal of 18.09 um, release 1.0's figure, does not follow
       from a shallower tree. Release 1.2's 837 descents at release 1.0's
       26.7 nm come to 22.3 um only, and the rest of its 26.99 um is the
       longer jog for each descent (32.2 nm) that came with release 1.1's
       pins and tracks, which release 1.3 keeps. At 32.2 nm, 18.09 um allows
       only 561 descents.
     - serious
     - The goal is at most release 1.2's 26.99 um and at the plan's own
       figure, derived from the planned descents (690 at 32.2 nm, 22.2 um).
       The limit stays zero, and the ``clock_wire_below_m6`` row stays in
       the pending list.
     - ``make clock-layer-check`` on the release 1.3 layout, run SO10
       (22.46 um in 741 descents); the split of the rise by descent, run
       record *Clock wire below M6 by descent (D14R, D16, SO11)*
   * - H3
     - A late branch for the 139 registers that launch the bank writes alone
       moves the rest of the fill port off the mean. With 139 of the 156
       fill registers about 175 ps late at SS_aged, the mean moves by about
       155 ps, and ``ready_q``, the registers that capture ``fill_tvalid``
       and ``fill_tlast`` and the synchronizers sit about 155 ps before it,
       against 62.5 ps of port skew. ``fill_tready`` needs about 78 ps more
       output hold at FF.
     - serious
     - Every ``fill_clk`` register hangs on the late branch, and only the 16
       bank write gates take the early one.
     - sign-off group clocks (port skew) and the fill port budgets in both
       modes at every corner (group slack), run SO10
   * - H4
     - The write offset left out the OCV on the two branches past the split.
       Launch and capture now share only the root, so reconvergence
       pessimism removal (5.9 ps on the bank write inputs in run D3) returns
       nothing, and 5% of each branch, about 12 ps at FF, comes off the
       5 ps margin. The 1,152 bank write pins then miss the margin, and one
       delay cell for each pin brings back about 1,150 insertions.
     - moderate
     - The offset includes 5% of each branch past the split and the 5 ps
       margin: 84 ps at FF for a path with no data delay. As built the
       late branch gives 44 ps at FF (eight buffers, within the 60-buffer
       goal), and the write paths' own buffers cover the rest: 7 of the
       1,152 pins took a delay cell.
     - hold at FF in both modes at the bank write pins (sign-off group
       slack) and ``make hold-insertion-check`` (insertions by place),
       run SO10

Review of the release 1.5 power plan
------------------------------------

Release 1.5 takes power below release 1.2's at its cause (specification,
*Power at its cause*). The plan was reviewed against the requirements, the
measured power split of releases 1.2 and 1.3 and the W14 trial. The review
matched the block queue's 3.77 mW to the macro's view (0.129 mW of
leakage and 1.345 pJ on both clock edges of every cycle). The six faults it
showed are below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The go rule let W14's tree settings (-0.62 mW) count toward
       111.5 mW. W14 cost 2.4 ps of setup and left 0.5 ps above the
       +25.0 ps goal, and every new enable ends at a gate clocked a stage
       early, so the settings could be dropped after the RTL had changed.
     - serious
     - The RTL changes alone must reach 111.5 mW, and W14's settings count
       only as margin. Release 1.5 uses none of them.
     - sign-off power check of trial TP15 without W14's settings
       (109.86 mW)
   * - P2
     - The 0.24 mW margin was the estimate script's error on an unchanged
       netlist, which takes activity by pin name from an earlier run. New
       gates have no activity there and a narrowed gate keeps its old rate,
       so a derivation that erred as release 1.3's did would pass.
     - serious
     - The decision rests on the sign-off power check, which simulates the
       workload on the trial's own netlist, of a layout routed with the
       changed RTL.
     - trial TP15 with its setup, hold and tree figures (record *Release
       1.5, power at its cause (TP15, TP16, SO14)*)
   * - P3
     - A stopped candidate is known only when the ``dy = 0`` row group has
       been summed, from the 31st cycle of its search, so it can save at
       most 10 of 49 window reads, and a held read saves power only where
       the bank's read gate closes.
     - moderate
     - The saving of a stop is derived from the 31st cycle on with the
       workload's share of stops, counting a held read only where its gate
       closes.
     - run record *Power diagnosis of release 1.4 (PD1)*, change c2
   * - P4
     - New cells were charged power but not area. At 65.8% the fixed core
       leaves about 46 um2 before 66%.
     - moderate
     - Each change is charged its area. The goal stays below 9,155 um2 with
       the floorplan check's band of 63% to 69%.
     - goals group (cell area 9,058.1 um2) and ``make utilization-check``
       (66.2%), run SO14
   * - P5
     - An enable narrowed by slot number would drop steps 41 to 80 at
       LANES = 8, where the search has 80 steps in 128 cycles.
     - moderate
     - Enables come from the schedule's step and phase signals. Release 1.5
       narrows no enable, and its one new enable is the queue's registered
       access.
     - reading ``rtl/cme_block_queue.sv``; in release 1.6 the engine's
       stage control comes from its step, half and phase fields, and the
       eight-lane bench passes (CI22)
   * - P6
     - The block queue's clock runs in every cycle, while its port is used
       in at most 16 of the 64 cycles of an interval: about 2.7 mW of its
       3.77 mW are clock edges with ``ce`` low.
     - serious
     - The queue's clock goes through a gate in the clock gate wrapper,
       enabled by its access, on the queue's branch of the tree, and its
       offsets are derived again.
     - sign-off power check (0.60 mW for the queue), hold and setup at the
       queue's pins in both modes (group slack), run SO14

Review of the eight-lane derivative plan
----------------------------------------

Release 1.6 adds ``cervera_me_l8`` (specification, *Eight-lane
derivative*). The plan was reviewed against the requirements, the 16-lane
specification, the engine's slot table and the run records. The review
recomputed the latency of 149 cycles planned at worst and the interval of
120, the decision gap of 8 slots, the early stop after step 47, the two
engine entries and four credits (the done pulse comes 9 cycles into the
next interval), the outline estimate, the south row of list 1 with the
block queue (122.1 um), the fill port's input budget (530 ps, unchanged)
and the bench time at 16 lanes, and worked swaps, backpressure, invalid
candidates, resets and scan shift through the eight-lane schedule with no
failing case. The two faults it showed are below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Continuous integration of the 16-lane block took 20 to 21 minutes
       (CI17 to CI20), about 16 of them work that the derivative repeats
       with a bench of 120 cycles a candidate, so both blocks one after the
       other come to about 33 to 37 minutes against the 30-minute aim.
     - moderate
     - The two blocks' chains run side by side with pinned thread counts,
       and a clean clone's CI time is measured and kept within 30 minutes.
     - ``make ci`` with both chains side by side on clean clones: 21
       minutes in CI21 and 18 minutes in CI22, the derivative's chain
       ending first
   * - D2
     - A cost pass in the order (row 0, half 0), (row 0, half 1), (row 1,
       half 0) issues first in slot 88, and pair 1 of half 0 takes slot 89,
       so pair 0 of half 1, which the vertical stage of step 1 needs in slot
       94, cannot issue in time. Half 0's pairs must be read again (about
       32 pair reads against 18) and the last spills into the next
       candidate's slot 0, where its search reads window 1.
     - moderate
     - The cost pass runs half by half, all 16 rows of half 0 and then of
       half 1. The 16-lane pattern repeats at slots 88, 89, 91 to 103 and
       104, 105, 107 to 119, the buffer and its row-pair choice stay, and
       each queue word is read once for each half.
     - the engine's slot table for both lane counts, and the eight-lane
       bench, whose twelve runs check every cost against the model, at
       119.77 cycles of interval and 145 of latency (CI22)
