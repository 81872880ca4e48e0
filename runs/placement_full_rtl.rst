Placement of the full RTL (P8)
==============================

P8 is the first placement of the complete RTL, after every unit had landed
and the top-level testbench passed all twelve runs on it. It ran ``make
place`` at 8 threads with the flow settings of P7, and the figures below come
from ``build/pnr/reports/7_place_timing.rpt`` (func mode, SS_aged, placement
parasitics, ideal clocks, scan flops, clock gates, OCV and uncertainty in).

Synthesis gave 49,478 cells, 7,763 of them registers, and 12,885.3 um2 with
the macros. That is well under the plan's estimate of 85,000 placed cells,
and nothing was added to reach it.

.. code-block:: text

   SLVT share      15.9% of 64501 cells
   worst setup slack 7.0 ps
   total negative slack 0.0 ps

   Startpoint: u_engine.u_align0.samples[128]$_DFF_P_
   Endpoint: u_engine.u_horizontal0.sums[191]$_DFF_P_
      679.8   data arrival time

The worst path is list 0's horizontal interpolation after the alignment
select, 22 cells deep with full adders in a row. The outline is 189.54 by
127.98 um of die (185.22 by 123.66 um of core), the window row takes
173.76 um of the 185.22 um core width, and the floorplan check reads 64.7%
utilization. Eight pins still exceed the 120 ps slew limit at this stage
(the worst, ``rebuffer17066/Y``, at 126.5 ps), which repair after the clock
tree has to clear.

Not run at this stage: the clock tree, hold, routing and the shift mode.

=====================  ==========
Figure                 P8
=====================  ==========
cells placed           64,501
worst setup slack      +7.0 ps
total negative slack   0.0 ps
SLVT share of cells    15.9%
design area            14,819 um2
utilization            64.7%
=====================  ==========
