First synthesis (S1, S2)
========================

The first synthesis ran ``make synth`` on the RTL of the working tree as it
stood after the commit that wired the top level (a9b01fd), with the unit files
that were still being written at the time. The netlist therefore stands for
that RTL only. ``build/stamps/synth.md5`` lists the sums of the files it read.

S1 used ``tools/synth.tcl`` as first written, with the synthesizer's default
leakage price.

.. code-block:: text

   [FLOW-040] 46587 cells, 7587 of them registers, area 12586.5; the clock of
   740 ps is missed by 96 ps, by an estimate of the layout
   [FLOW-046] the latest path runs from u_result.read_ptr_q[0]$_DFF_P_/QN to
   res_data[26]

Of the 46,580 logic cells, 15,754 were SLVT (33.8%), over the specification's
28%. Raising the leakage price of the faster twins (``leak_price`` from 0.04
to 0.2) gave S2, which is the netlist the flow now uses.

======================  ========  ========
Figure                  S1        S2
======================  ========  ========
cells                   46,587    48,997
registers               7,587     7,587
area (um2, Liberty)     12,586.5  12,838.2
SLVT share of cells     33.8%     14.8%
estimated miss (ps)     96        70
======================  ========  ========

The macros account for 5,920.4 um2 of the area by Liberty (6,050.4 um2 by
LEF). The count is well under the 85,000 cells of the plan and the 105,000 at
which the plan would go to 8 lanes.

The latest path in both runs leaves the result FIFO's read pointer and ends
at ``res_data``, so the 64-bit result port does not come straight from
registers, as the architecture has it. That path has to be mended in the RTL,
since its 330 ps output budget leaves no room for a read multiplexer. Four
more SV-276 warnings (reads of ``sums``, ``chosen_row`` and ``chosen_column``
in ``cme_error_surface.sv`` that can pass the end of their range) are for the
RTL too.

Not checked yet: equivalence of the netlist with the RTL, and the register
checks of sign-off.
