Placement: threshold swaps and repair allowance (P3 to P7)
==========================================================

The RTL went on changing in the working tree, and the next ``make place``
(P3) synthesized a netlist of 48,996 cells. Setup repair at placement then
swapped 27,550 cells to another threshold flavour, took SLVT to 28.0% of the
cells, at the specification's limit, and still ended at -50.8 ps:

.. code-block:: text

   [INFO RSZ-0051] Resized 38315 instances: 7191 up, 0 up match, 3574 down, 27550 VT
   SLVT share      28.0% of 64440 cells
   worst setup slack -50.8 ps

On the same database, ``repair_timing -recover_power 100`` after setup repair
gave SLVT back only to 27.5% and lost slack (-60.4 ps). Repair with
``-skip_vt_swap`` (P4) held SLVT at 14.2% and came out better, at -38.5 ps,
for 1.4% more area. The flow now repairs by sizing and buffering alone and
leaves each cell's flavour as synthesis chose it.

To see whether synthesis effort moves the placed slack, one copy of the RTL
was synthesized at medium and at high effort and both were placed with the
new repair (P5, P6). High effort gave 1% fewer cells but the placed slack
differed by 78 ps the other way, which is within the spread of single
placements seen so far. Synthesis stays at medium effort.

=====================  ========  ========  ========  ========
Figure                 P3        P4        P5        P6
=====================  ========  ========  ========  ========
synthesis effort       medium    medium    medium    high
repair                 VT swaps  no swaps  no swaps  no swaps
WNS (ps)               -50.8     -38.5     +28.9     -48.8
TNS (ps)               -331.8    -236.2    0.0       -96.7
SLVT share             28.0%     14.2%     11.9%     13.5%
design area (um2)      14,770    14,980    15,664    15,510
utilization            67%       68%       70%       69%
=====================  ========  ========  ========  ========

P5 and P6 came from the 12% repair allowance and placed at 70% and 69%. The
cells grew by 22% from the synthesized netlist with scan twins to the placed
design (ports, ties to the banks' write masks, setup repair), so the allowance
is now 20%. The next run with the working tree's RTL of the time (46,829
cells) placed at 67.1% with it, inside the band, at -60.6 ps WNS and
-229.8 ps TNS. Its worst path is new logic of the error-surface step
(``u_surface.denominator_q[21]`` to ``u_surface.above_q[12]``), followed by
alignment to horizontal interpolation (-38.4 ps).

Not checked yet: hold, the clock tree, routing, and the shift mode.
