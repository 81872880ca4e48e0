Clock trees, routing and the first final layout (C1 to D5)
==========================================================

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
D5 gives the pin a BUFx12f of its own on that leaf.

Routing at the bank pins
------------------------

Global routing ended without overflow in every run. The first detailed
route (D1) left 2,342 markers, all on M4 at the banks' pin edges:

.. code-block:: text

   Violations left: 1186 Metal Spacing on M4, 416 Lef58SpacingEndOfLine on M4,
   294 Lef58EolKeepOut on M4, 214 Short on M4, 160 Corner Spacing on M4, ...

The banks sat 0.03 um off the M4 track grid. Moving the row onto the grid
(D2) did not help by itself. The markers then showed why: the router dropped a
V4 via onto each pin, and the via's M4 cover reached within spacing of the
bank's own M4 obstruction and the ends of its supply rails. An M5
obstruction along each pin edge, 0.5 um inside the bank and 0.05 um out,
makes the wires leave the pins on M4 into the channel. D3 routed with no
marker, and the router's check on the final database agrees.

Fill needs all three threshold flavours, since the placer refused to fill
next to SLVT cells with LVT fill alone (DPL-0050).

Hold buffers and scan order
---------------------------

Shift-mode hold repair added 8,169 buffers in C2. Most scan links went from
a flop behind one clock gate to a flop behind another, and at FF such
neighbours lie far enough apart for every link to miss. D4 orders each half
band gate by gate, which brought the shift-mode buffers to 6,090 and the
final utilization from 70.0% to 68.8%, back inside the band. The same run
also gave the nets into the clock gates the tree layers by name, because the
router counts a gate's clock pin as a register's and routed those nets as
leaves.

=====================================  =========  =========  =========
Figure                                 D3         D4         D5
=====================================  =========  =========  =========
setup WNS at SS_aged (ps)              +15.4      -8.8       +8.2
setup TNS at SS_aged (ps)              0.0        -8.8       0.0
hold WNS at FF (ps)                    +6.1       +6.0       +6.3
hold buffers, all stages               10,417     8,131      8,191
overflow, last global route            0          0          0
router markers                         0          0          0
utilization (cells, taps, macros)      70.0%      68.8%      68.8%
SLVT share of cells                    15.2%      15.3%      15.3%
worst clock slew, SS_aged              not run    93.0 ps    37.4 ps
clock wire off M6/M7 above the leaves  405.6 um   49.9 um    49.5 um
=====================================  =========  =========  =========

The D4 setup miss is one input path, job_valid to u_job.job_ready_q, which
carries three hold buffers and whose register is clocked 51 ps before the
mean arrival that the port budget counts from. The clock wire left off M6
and M7 in D4 lies in 252 nets at under 1 um each, in the via stacks down to
the cells' pins and the clock ports on M4.

In D5 the clock slew check passes at every corner and mode, with a worst
of 37.4 ps at SS_aged, 24.8 ps at TT and 19.3 ps at FF on extracted
parasitics, and the SLVT share, utilization and scan chain checks pass. The
check of clock wire above the leaves fails: 49.5 um in 252 nets, again in the
via stacks at pins. Taking those under zero needs pin access on the tree
layers or clock ports on M6, which is open.

Not run: the sign-off command on these layouts, the equivalence check of
``final.v`` and any gate-level simulation.
