Clock trees, routing and the first final layout (C1 to D10)
===========================================================

These runs take the placed design from ``make place`` through scan
stitching (``make scan``), the clock trees (``make cts``), global and
detailed routing (``make grt``, ``make route``) to fill, the final DEF and
netlist (``make final``) and the GDS (``make gds``). Setup is read at
SS_aged in the func mode and hold at FF with the stock fast views, in both
modes. Every run loads both corners in one session.

Scan chains
-----------

The stitch stage builds 16 chains: 15 of 507 or 506 flops on core_clk and one
of 152 on fill_clk. The two level synchronizers go in as pairs, so no chain
ends on a first stage. Chains 7, 14 and 15 have an even length and shift their
data out true, and the other 13 invert. scan_en reaches all 7,755 scan flops
and 65 clock gates over a buffer tree of 19 levels, whose widest net has 33
pins.

Macro clock pins
----------------

In C1 every macro clock pin was held off the nets while the tree was built,
and the banks' pins were put back on their gates afterwards. Each bank's
ICGx1 then drove its clock pin alone, at 652 ps of slew, and the banks were
clocked some 250 ps after the registers:

.. code-block:: text

   -251.23 target latency u_engine.u_read1.rows[214]$_DFF_P_/CLK ^
    525.39 source latency u_win1.u_bank[1].u_sram.u_ram/rclk ^
      1   39.9  652.0  252.3  466.6 ^ u_win1.u_bank[6].u_write_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

Hold repair into the banks' write ports cost 11,007 buffers. From C2 on, the
banks' pins stay on their gates while the tree is built, and the builder
buffers and balances each gate. Only the block queue's pin, which hangs on
core_clk itself, is held off and then put on the nearest leaf net. In D4 that
leaf reached 93 ps of slew at SS_aged, because of the macro's pin alone, so
D5 gives the pin a BUFx12f of its own on that leaf. The nearest leaf can also
lie behind an engine clock gate, which would clock the queue only while that
stage is enabled, so the stage now takes only a leaf whose drivers lead back
through buffers to the pin's own clock net. D5 to D8 happened to find a leaf
of the ungated tree (clknet_leaf_77_core_clk and clknet_leaf_79_core_clk),
but C2 and D1 to D3 had hung the queue on a gated leaf
(clknet_leaf_1__009056_). With the check in place, the tree stage wrote a
database identical to D8's, so the later stages did not run again and D8
stands for the flow as it is.

Routing at the bank pins
------------------------

Global routing ended without overflow in every run. The first detailed
route (D1) left 2,342 markers, all on M4 at the banks' pin edges:

===================  =======
Marker on M4         D1
===================  =======
metal spacing        1,186
end-of-line          416
end-of-line keepout  294
short                214
corner spacing       160
===================  =======

The banks sat 0.03 um off the M4 track grid. Moving the row onto the grid
(D2) did not help by itself. The markers then showed why: the router dropped a
V4 via onto each pin, and the via's M4 cover reached within spacing of the
bank's own M4 obstruction and the ends of its supply rails. An M5
obstruction along each pin edge, 0.5 um inside the bank and 0.05 um out,
makes the wires leave the pins on M4 into the channel. D3 routed with no
marker, and the router's check on the final database agrees.

Fill needs all three threshold flavours, since the placer refused to fill
next to SLVT cells with LVT fill alone.

Hold buffers and scan order
---------------------------

Shift-mode hold repair added 8,085 buffers in C2 and 8,169 at the tree stage
of D3. Part of them padded scan links from a flop behind one clock gate to a
flop behind another, whose clocks part near the root and lie furthest apart
at FF. D4 orders each half band gate by gate, which brought the shift-mode
buffers at the tree stage to 6,090 and the final utilization from 70.0% to
68.8%, back inside the band. Most of the rest went to the banks' inputs (next
section). The same run also gave the nets into the clock gates the tree
layers by name, because the router counts a gate's clock pin as a
register's and routed those nets as leaves.

Delay cells for hold
--------------------

Before any hold repair in shift mode, only 444 of the 7,755 SI pins missed
the 5 ps margin. The worst ends were the banks' write inputs, at -44 ps, from
the 40 ps hold uncertainty of fill_clk and the banks' 50 ps hold time:

.. code-block:: text

   40.0  154.2   clock uncertainty
   -5.9  148.3   clock reconvergence pessimism
   50.0  198.3   library hold time
        -44.0   slack (VIOLATED)

The same paths miss by as much in func mode, where repair had left them for
want of setup slack, so shift-mode repair padded them with plain buffers and
took the setup slack instead. D6 frees the kit's HB delay cells for hold
repair alone, repairs setup once more in func mode after the shift-mode pass
and checks hold again. Hold insertions fell from 8,191 to 5,904.

=====================================  =======  =======  =======  =======  =======  =======
Figure                                 D3       D4       D5       D6       D7       D8
=====================================  =======  =======  =======  =======  =======  =======
setup WNS at SS_aged (ps)              +15.4    -8.8     +8.2     +16.7    +20.0    +19.9
setup TNS at SS_aged (ps)              0.0      -8.8     0.0      0.0      0.0      0.0
hold WNS at FF (ps)                    +6.1     +6.0     +6.3     +6.3     +6.3     +5.8
hold buffers, all stages               10,417   8,131    8,191    5,904    5,736    6,456
overflow, last global route            0        0        0        0        0        0
router markers                         0        0        0        0        0        0
utilization (cells, taps, macros)      70.0%    68.8%    68.8%    67.6%    67.8%    68.3%
SLVT share of cells                    15.2%    15.3%    15.3%    15.8%    16.0%    15.1%
worst clock slew, SS_aged (ps)         not run  93.0     37.4     37.4     37.4     37.4
clock wire off M6/M7 above leaves, um  405.6    49.9     49.5     48.7     51.4     56.2
of it over 1 um from a pin, um         not run  not run  not run  0        0        0
=====================================  =======  =======  =======  =======  =======  =======

The D4 setup miss is one input path, job_valid to u_job.job_ready_q, which
carries three hold buffers and whose register is clocked 51 ps before the
mean arrival that the port budget counts from. The clock wire left off M6
and M7 in D4 lies in 252 nets at under 1 um each, in the via stacks down to
the cells' pins and the clock ports on M4.

From D5 on the clock slew check passes at every corner and mode, with a
worst of 37.4 ps at SS_aged, 24.8 ps at TT and 19.3 ps at FF on extracted
parasitics, and the SLVT share, utilization and scan chain checks pass. All
the clock wire left off M6 and M7 above the leaves lies within 1 um of a pin
of its net, in the via stacks down to the cells' M1 pins and at the clock
ports on M4, which the check counts apart. Putting the clock ports on M6
would take the ports' share (0.3 um) off as well.

Sign-off timing and the scan_en tree
------------------------------------

The sign-off command's timing groups (``--only slack,clocks,electrical``) on
D6 passed every slack and clock item at all three corners in both modes:

.. code-block:: text

   setup_slack_func_SS_aged_ns 0.020114   hold_slack_func_FF_ns 0.007152
   clock_latency_ns 0.259   clock_skew_ns 0.0156   port_skew_ns 0.0054
   clock_slew_ps 31.8

Both groups still fail, but only because the pending rows for slack and
clocks have nothing left under them. Electrical failed on slew at the SE
pins, up to 267 ps at SS_aged against 120 ps:

.. code-block:: text

   fail slew/func/SS_aged: 115 pins over; worst u_engine.u_sad.row_sums[11]$_DFF_P_/SE 0.2667 ns

The flow's own report showed none of these. scan_en is held by case
analysis in both modes, and the timer then gives its tree no transitions, so
repair never saw the slew (61 ps read with the case analysis, 271 ps
without, on the same pin). D7 lifts the case analysis on scan_en for each
repair_design, from the stitch stage on. That found 131 slew violations at
placement, which took 250 buffers. D7 ends at +20.0 ps setup and +6.3 ps hold
in the flow's own report, with no router markers and 5,736 hold insertions.

The first whole sign-off run (SO1, in its own record) found two DRC rules
outside those that stock blocks break, both at the stacks from the M5 straps
up to M8, beside the SE slews above and the supply drop at the banks:

.. code-block:: text

   rule/M6.W.2: 106 of 'Max. vertical width of M6 : 640nm' at (14.16, 49.36) ...
   rule/V7.M7.EN.1: 33 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

The stack's M6 and M7 pads took the full height of the 1.6 um M8 strap. D8
bounds the stack to four rows of cuts, and the deck (``--only drc``, 50 of
the 247 windows) then finds nothing outside the stock rules. D7's and D8's
timing groups passed every item:

============================  =========  =========
Sign-off figure               D7         D8
============================  =========  =========
setup slack (ns)              0.0246     0.0260
hold slack (ns)               0.0076     0.0073
clock latency (ns)            0.285      0.316
clock skew (ns)               0.0159     0.0189
port skew (ns)                0.0051     0.0058
clock slew (ps)               31.2       33.4
============================  =========  =========

D10 is the flow with the denser grid over the window row (M8 every 10.8 um,
extra M5 straps over the macros). It ends at +15.9 ps setup and +6.2 ps hold
in the flow's own report, with no router markers, 5,470 hold insertions,
68.4% utilization and 18.3% SLVT, and every layout check passes (37.2 ps
worst clock slew at SS_aged, 43.8 um of clock wire at pins off M6/M7 and none
away from them). The sign-off command's timing groups passed every item on
D10, with the pending rows for them gone:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   setup_slack_ns 0.0200  hold_slack_ns 0.0074  clock_latency_ns 0.294
   clock_skew_ns 0.0139  port_skew_ns 0.0053  clock_slew_ps 32.6

Its drc and ir were not run here.

Not run on these layouts: the ir and power checks after D6, lvs after D6,
and the flow's own equivalence job on ``final.v``.
