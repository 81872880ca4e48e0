First whole sign-off run (SO1)
==============================

SO1 ran ``signoff run signoff/cervera_me.toml -j 6`` (21 minutes, both modes,
all three corners) on a routed layout of the first full pass, in a copy of
the repository at commit 052e4a3 with the layout files of the working tree
at the time. That layout came from flow scripts between run records D5 and
D6, before they were committed, so SO1 is a first look and not a record of
a committed state. It ran with the open items of the placement stage still
listed, which is why most checks failed on their pending rows alone.

Checks that had nothing to fail but a stale pending row: gatesim, equiv,
rtl, structure, crossings, placement, macros, grid, routing, antenna, power,
lvs, corners, parasitics, slack and clocks. Lock, size, design, bench,
coverage, mutants, sdc, constrained, exceptions and goals passed.

Real misses:

.. code-block:: text

   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.3429 % (at most 2), 23.4 mV at u_win1.u_bank[6].u_sram.u_ram (169.84, 99.264)
         fail drop/VSS: 2.6001 % (at most 2), 18.2 mV at u_win1.u_bank[2].u_sram.u_ram (126.4, 98.88)
   OPEN  drc          3 of 5 items passed
         fail rule/M6.W.2: 106 of 'Max. vertical width of M6 : 640nm' at (14.16, 49.36) ...
         fail rule/V7.M7.EN.1: 33 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS_aged: 115 pins over; worst u_engine.u_sad.row_sums[11]$_DFF_P_/SE 0.2667 ns (at most 0.12)
   OPEN  record       runs/signoff.csv has no row for cervera_me

Figures of the run: setup slack +20.1 ps and hold slack +7.2 ps over both
modes and all corners, 34,338 timed endpoints, 113.5 mW, 49,461 synthesized
cells, 9,371.9 um2 of cell area in a 22,904 um2 core, 402,400 um of signal
wire. The deck ran on 50 of the die's 247 windows.

Diagnosis. The M6 and V7 markers sit where the M5 straps meet the M8 straps
(x on the 5.4 um M5 pitch, y on the 21.6 um M8 pitch): the via stack from M5
to M8 lands on M6 and M7 pads as tall as the 1.6 um M8 strap, and the kit
allows M6 no more than 0.64 um. The slew misses are the scan enable's
buffer tree, which repair had skipped because ``scan_en`` is held by case
analysis. The drop peaks in the middle of the window banks, whose 3 mW each
flow through the one or two 0.12 um M5 straps that cross a bank and the few
via stacks down from M8.

Fixes that followed, each in its own commit: the via stacks from M5 to M8
held to four rows (run D8 read no marker outside the stock rules), the scan
enable tree repaired with its case analysis lifted (run D7), and M8 straps
every 10.8 um with M5 straps every 2.4 um over the macros, after which a
layout of the same flow read 1.67% static drop (11.7 mV) and no DRC marker
outside the stock rules.

A check of the same flow on a later layout also showed that the block
queue's clock pin, hung back on the nearest leaf after the tree, could land
on the output of an engine clock gate. The workload then failed on the final
netlist with wrong costs (``candidate 0 mismatch``, cost 29533 for 4542),
because the queue clocked only while that stage was enabled. The flow now
takes only a leaf whose drivers lead back through buffers to the pin's own
clock.
