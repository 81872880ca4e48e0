Integration notes
=================

Cervera-ME is one flat hard block with one instance in the SoC. It sits next
to mode decision, which drives the job port and takes the results, and it is
loaded by the frame-store reader on the far side of the die. This page lists
what the SoC top must provide and what it can rely on.

Views
-----

The hand-off is the GDS, the LEF abstract, Liberty timing models for
``SS_aged``, ``TT`` and ``FF``, the netlist, SPEF and SDC for each mode, and
the script that builds the aged view (``scripts/aged_view.tcl``, run by
``make views``). In this revision ``make gds`` writes the GDS
(``build/pnr/final.gds``), the routed DEF and the netlist with its scan chains
(``build/pnr/final.def``, ``build/pnr/final.v``), and the constraints are
``constraints/cervera_me.sdc`` with ``SIGNOFF_MODE`` and ``SIGNOFF_CORNER``
set. The LEF abstract, the block's Liberty models and the SPEF files are not
written yet.

The aged Liberty model is a setup view. Its delays are 1.04 times the stock
SS delays before derating. At the SoC top, apply a late cell derate of 1.05
and an early cell derate of 0.913 (0.95/1.04) to paths that use it, so that
early delays match stock SS with 5% OCV. Hold is judged at FF with the stock
libraries and the FF model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``core_clk``
     - 740 ps, 25 ps setup and 8 ps hold uncertainty; 5 ns in scan shift
   * - ``fill_clk``
     - 1250 ps, 40 ps uncertainty, asynchronous to ``core_clk``; 5 ns in
       scan shift
   * - ``core_rst_n``, ``fill_rst_n``
     - asynchronous, active low, each held low for at least 16 ``core_clk``
       and 8 ``fill_clk`` cycles with both clocks running

Either reset empties both windows, so the frame-store reader must reload
both after any reset of the block. A load cut short by ``fill_rst_n`` must
be sent again from its first beat. A load cut short by ``core_rst_n`` alone
is dropped by the block up to its ``fill_tlast``.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``job_*``, ``res_*``, ``scan_*``
     - 300 ps
     - 330 ps
   * - ``fill_t*``
     - 680 ps
     - 680 ps

``job_ready``, ``res_valid`` and ``fill_tready`` come straight from
registers. ``fill_tready`` changes only after ``fill_clk`` edges, also when a
reset asserts, so the frame-store reader can sample it as an ordinary
synchronous signal.

Rules for mode decision and the frame-store reader
---------------------------------------------------

- Loads must arrive in the order in which block headers release the
  windows. After a reset, or when one header sets both swap bits, either
  order is allowed. A load sent early for a window that a later header
  releases blocks the stream and stops the block.
- A block queue slot may be written again only after the result of the last
  candidate of the block that used it has been received.
- Batch many candidates on one window: a swap stops scoring for about 880
  core cycles.

Floorplan and power
-------------------

Job, result, scan, core clock and core reset pins are on the west edge; the
fill port, fill clock and fill reset pins are on the north edge. Signals use
M1 to M7. M8 and M9 carry the block's power mesh and its supply pins, and the
SoC grid connects to them from above. The block's own static drop target is
2% of the supply on each rail. The SoC's drop adds to it, so the SoC budget
must leave room for the block's share.
