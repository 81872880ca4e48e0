Placement: scan swap and setup repair (P0 to P2)
================================================

All three runs placed the S2 netlist with ``make place`` and read the placed
timing from ``build/pnr/reports/7_place_timing.rpt`` (func mode, SS_aged,
parasitics from placement, ideal clocks). The outline came out at 181.062 x
120.960 um of core from 6,917.8 um2 of cells, 553.1 um2 of scan growth, a 12%
repair allowance and 6,050.4 um2 of macros at 66%.

P0 swapped every flop for its scan twin, the eight flops of the four reset
synchronizers too, because the skip pattern did not match their instance
names (``u_core_rst_sync.stage_q`` and the like). The synchronizers must stay
out of the chains, so the pattern became ``u_*_rst_*sync.*``. P1 swapped
7,579 flops and left those eight.

In P1 the worst paths ran from the horizontal interpolation's sums to the
vertical interpolation's samples, 22 cells deep with full adders in a row and
single-strength cells driving 8 to 10 fF:

.. code-block:: text

   Startpoint: u_engine.u_horizontal1.sums[228]$_DFF_P_
   Endpoint: u_engine.u_vertical1.samples[159]$_DFF_P_
      782.0   data arrival time
      691.7   data required time
      -90.3   slack (VIOLATED)

The placement stage then repaired only slew and capacitance. Adding
``repair_timing -setup`` after ``repair_design`` (P2) closed setup at this
stage for 0.6% more cell area. SLVT rose from 15.7% to 20.2% of the cells,
still under 28%.

=====================  ==========  ==========  ==========
Figure                 P0          P1          P2
=====================  ==========  ==========  ==========
WNS (ps)               -211.2      -90.3       +26.7
TNS (ps)               -8,562.0    -5,000.2    0.0
design area (um2)      14,707      14,718      14,813
utilization            67%         67.2%       67.6%
SLVT share             14.6%       15.7%       20.2%
=====================  ==========  ==========  ==========

Worst paths in P2, all met: horizontal to vertical interpolation of list 1
(``u_horizontal1.sums[60]`` to ``u_vertical1.samples[46]``, +26.7 ps) and of
list 0 (+27.3 ps), and alignment to horizontal interpolation
(``u_align0.samples[144]`` to ``u_horizontal0.sums[203]``, +27.4 ps). The
clock-gating checks are met (``u_job.u_beat_gate.u_icg/ENA`` +259.4 ps). A
higher effort setting of the placer on the same stage changed nothing (the
setting is named in the tools README).

``make floorplan-check`` passes on P2 (utilization 67.6% in the band of 63% to
69%, channels, pin sides, macro orientation and row). ``signoff run --early``
on the P2 DEF passed lock, sdc (23 items), constrained (19), exceptions (3)
and the tap rule, with a copy of the sign-off configuration that also gives
the macros' typical Liberty for TT and FF. The committed configuration gives
the macros a view for SS_aged only, and the early run then stops with "a
macro's lib has no entry for TT".

Not checked yet: hold (ideal clocks), the clock tree, routing, and timing in
the shift mode.
