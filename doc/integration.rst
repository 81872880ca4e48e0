Integration notes
=================

Cervera-ME is one flat hard block with one instance in the SoC. It sits next
to mode decision, which drives the job port and takes the results, and it is
loaded by the frame-store reader on the far side of the die. This page is
what the SoC top needs to place, time, power, test and check the block. The
ports, packets and processing are in the interface specification.

Views
-----

Every view of release 1.5 is written from the block's routed database by
``make handoff``, under ``build/handoff/``. The LEF abstract and the three
Liberty models are also committed under ``handoff/``, and each sign-off run
holds the committed files to the ones just built. Release 1.2's abstract and
models stay committed under ``handoff/release_1.2/``, since the footprint
check compares the new abstract with release 1.2's.

.. list-table::
   :header-rows: 1

   * - View
     - Path
     - Contents
   * - GDS
     - ``build/handoff/cervera_me.gds``
     - the layout with fill, as sign-off reads it; the two SRAM macros are
       black boxes with their LEF pins
   * - LEF abstract
     - ``handoff/cervera_me.lef``
     - class BLOCK, 189.54 by 127.98 um on site ``asap7sc7p5t``, every signal
       pin on its edge and layer, ``VDD`` and ``VSS`` on M8 and M9, and
       obstructions on M1 to M7 over the whole block but a window at each
       signal pin
   * - Liberty models
     - ``handoff/cervera_me_SS_aged.lib``, ``_TT.lib``, ``_FF.lib``
     - func mode, nominal delays at each corner with no OCV derate, the die
       area, every pin with its direction, both clocks marked as clocks
   * - netlist
     - ``build/handoff/cervera_me.v``
     - the routed netlist with its 16 scan chains, fill and taps left out
   * - netlist with supplies
     - ``build/handoff/cervera_me_pg.v``
     - the same cells with ``VDD`` and ``VSS`` on every cell, for the SoC's
       LVS
   * - SPEF
     - ``build/handoff/cervera_me.spef``
     - the routed block with coupling capacitance, from the kit's one set of
       RC rules, so one file serves every corner
   * - SDC
     - ``build/handoff/cervera_me_MODE_CORNER.sdc``
     - the block's constraints for ``func`` and ``shift`` at each corner, as
       the sign-off command reads them

The SITE is defined in the kit's cell LEF, so a reader must load a cell LEF
before the abstract. The SDC files name internal register pins as the
reference for the port budgets and name the macros' libraries in their
derates, so they serve the block's own timing or a flat top with the block's
netlist and SPEF. A top that uses the Liberty models needs none of them.

``scripts/aged_view.tcl`` (``make views``) builds the aged libraries
(``build/views/SS_aged/``) from the kit's SS libraries. The SoC top needs
them for its own logic at the aged corner.

Timing with the models
----------------------

The models carry the block's nominal timing, so the SoC top applies the same
OCV to the block as to its own cells. The aged model is a setup view. Its
delays are 1.04 times the stock SS delays, so at the top apply a late cell
derate of 1.05 and an early cell derate of 0.913 (0.95/1.04) to paths that
use it, which gives stock SS with 5% OCV on early paths. Hold is judged at FF
with the stock libraries and the FF model, unaged, with the usual 5% OCV.
The block's own constraints give the two typical-only SRAM views 10% of
derate above the cells, and the models do not carry that margin, so the top
must add it where it times paths through them. No top path does, because
every macro pin is inside the block.

``make model-check`` compares the models with flat timing of the routed
netlist and its SPEF, at SS_aged, TT and FF, on the same constraints. For
every port group (job inputs, result outputs, fill inputs, ``fill_tready``,
the core and fill scan ports) the input setup and hold and the output setup
and hold of the model agree with flat timing within 2 ps, and on D16 within
0.5 ps. The flat block is timed by the same timer that writes the models
(``tools/README.rst``). That timer takes two inputs of a cell on one net as
switching together, and a top timed in OpenSTA, which does not, reads the
hold of ``res_ready`` from the models more pessimistic than from the flat
block, by up to 2.1 ps on the 16-lane layout of release 1.6 (100.9 against
98.8 ps at SS_aged) and by up to 10.4 ps on release 1.5's.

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

The clock insertion delay from each clock pin to its sinks, nominal and
without OCV, is given below for rising edges (``report_clock_latency`` in the
model sessions of ``make handoff``, written to
``build/handoff/reports/``). The models carry the same figures as their
clock tree paths, and their port arcs include the tree, so the SoC's clock
tree needs no allowance beyond what the models give.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS_aged min / max (ps)
     - TT min / max (ps)
     - FF min / max (ps)
   * - ``core_clk``
     - 112.7 / 217.7
     - 83.8 / 167.7
     - 70.6 / 145.9
   * - ``fill_clk``
     - 192.9 / 208.3
     - 140.7 / 151.6
     - 116.2 / 125.1

The minimum of ``core_clk`` is at a window bank's ``rclk`` pin, which the
tree clocks two stages ahead of the registers, and the maximum at a
register of a block queue entry on the west outer ribs. Both ends of
``fill_clk`` are at registers of the fill port's holding register, on its
late branch. The figures are those of the release 1.6 layout of the 16-lane
block (layout RM6).

Either reset empties both windows, so the frame-store reader must reload
both after any reset of the block. Either reset discards a load in progress,
so the reader sees both reset inputs: on either, it abandons the load in
progress and sends it again from its first beat after the reset has ended.
Power-up needs ``core_rst_n``, which sets the state of both sides; a
``fill_rst_n`` at power-up is allowed and not needed.

Port timing
-----------

The block was closed to the port budgets below. They count from the mean
clock arrival at the block's own port registers, so the block's insertion
delay is outside them. The Liberty models hold the same paths as arcs from
the clock pin, with the insertion delay included, and they are what the top
should time with. The budget is what mode decision and the frame-store
reader may spend outside the block.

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

``job_ready``, ``res_valid`` and ``fill_tready`` come from registers on
their own clock, gated only by the synchronized resets. ``fill_tready``
changes only after ``fill_clk`` edges, also when a reset asserts, so the
frame-store reader can sample it as an ordinary synchronous signal. Inputs
were timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 4 fF load.

Rules for mode decision and the frame-store reader
---------------------------------------------------

- Loads must arrive in the order in which block headers release the
  windows. After a reset, or when one header sets both swap bits, either
  order is allowed. A load sent early for a window that a later header
  releases blocks the stream and stops the block.
- A block queue slot may be written again only after the result of the last
  candidate of the block that used it has been received.
- Batch many candidates on one window: a swap stops scoring for about 880
  core cycles for each window that it releases.

Floorplan and power
-------------------

Job, result, scan and core reset pins are on the west edge, on M4; the fill
port, the fill reset and both clock pins are on the north edge, on M7, with
``core_clk`` within 1 um of the middle of that edge and ``fill_clk`` 6 um
west of it. Both layers keep the
kit's default tracks inside the block, so every pin lies on the default grid
(M4 at y = 12 + 48k nm, M7 at x = 16 + 64k nm from the block's origin). The
block moves its M5 and M6 tracks so that the vias down from the clock trunks
line up, but no pin is on those layers. M8 and M9 carry the block's power
mesh, and ``VDD`` and ``VSS`` are pins on every M8 and M9 strap of the
abstract, so the SoC grid can land on either layer from above.

Signals use M1 to M7 inside the block, and the abstract obstructs those
layers for the top except for one window at each signal pin. A window is the
pin grown by its layer's minimum spacing (0.024 um on M4, 0.032 um on M7)
and open to the die edge; on M7 every window reaches as deep as the longest
pin (the clock pins, 0.072 um). The tech LEF counts obstructions as wide
metal, which needs 0.072 um, so the obstructions of M4 and M7 carry a
``DESIGNRULEWIDTH`` of the layer's width and a top wire keeps only the
minimum spacing from them. ``make handoff`` checks that each window is open
and holds no metal of another net of the routed block.

The top keeps the pins on its tracks and the block's rows on its own when
the block's origin is a multiple of 1.728 um in x (the lcm of the 0.054 um
site and the 0.064 um M7 pitch) and of 2.16 um in y (the lcm of the 0.270 um
row and the 0.048 um M4 pitch), in R0, with the top's tracks and rows
starting at its die corner. ``make top-route`` places the abstract at
(17.28, 21.6) and at (39.744, 15.12) um in a test top 80 um wider and taller
than the block, puts a port on the top's edge on the track of each pin, and
routes M2 to M7 with the flow's router and with OpenROAD's. It fails on an
open net, a pin without access, a router marker or a wire within a spacing
of the obstructions. ``make top-route-bad`` restores the whole-block
obstructions, and moves ``job_valid`` 5 nm off its track, and must see each
fail.

The block's own static drop target is 2% of the supply on each rail, and the
routed block reads 1.67% with its straps fed from above (run SO2, an
estimate because the SRAMs' power rests on typical-only views). The SoC's
drop adds to it, so the SoC budget must leave room for the block's share.
The block draws about 114 mW in the sustained workload at TT (run SO2, an
estimate on the same grounds).

Test
----

With ``scan_en`` high, every register except the reset synchronizers forms
16 scan chains from ``scan_in[N]`` to ``scan_out[N]``. Chains 0 to 14 are on
``core_clk`` and hold 506 or 507 flops each, and chain 15 is on ``fill_clk``
with 152 flops. ASAP7's scan flops have only an inverted output, so a chain
inverts when it holds an odd number of them: chains 7, 14 and 15 pass their
data true and the others invert (``build/pnr/scan_chains.txt`` lists every
chain in order). The shift clock is at most 200 MHz on both clocks, and the
``shift`` mode's SDC gives its constraints. In shift the window banks and the
block queue are neither written nor read, and the synchronized resets are
held inactive. ``make scan-shift`` simulates a shift through every chain of
the routed netlist.

Eight-lane derivative
---------------------

The eight-lane derivative, ``cervera_me_l8``, keeps the block's ports,
clocks, port budgets, pin layers and supply straps on a die of 170.10 by
115.02 um. ``make l8-handoff`` writes the views of the table above from its
routed database under ``build/l8/handoff/``, and every file and view is
named ``cervera_me_l8`` where the block's say ``cervera_me`` (for example
``cervera_me_l8.lef``, ``cervera_me_l8_SS_aged.lib`` and
``cervera_me_l8_func_FF.sdc``). The abstract and the three models will be
committed under ``handoff/cervera_me_l8/`` from the closed layout, and the
derivative's sign-off run holds them to the built ones. Until then its
rebuilt group fails on the missing files.

``make l8-model-check`` and ``make l8-top-route``, with their damaged
inputs, check the derivative's views as the 16-lane targets check the
block's. The route trial places the abstract at the same two origins,
because the placement step comes from the site and the pin layers, which the
two designs share, and the test top leaves 40 um around either block. The
damaged abstracts must fail on counts read off the derivative's own
abstract: all 494 signal nets against the whole-block obstruction, and 8 M9
shapes of ``VSS`` off the top's straps, where the 16-lane abstract has 9,
because the narrower die holds one strap pair fewer at the 21.6 um pitch.

The derivative's cycle figures differ where the lane count sets them. A
candidate starts at most 14 cycles after its acceptance, as in the block,
and its result leaves at most 145 cycles after the acceptance (limit 160),
against 89 for the block. It takes one candidate every 120 cycles, against
64. In both, a swap stops scoring for about 880 cycles for each window that
it releases. Its die is 170.10 by 115.02 um, with the job, result, scan and
core reset pins on the west edge on M4 and the fill port and both clock pins
on the north edge on M7, each group spread over a stretch of its edge
(record *Eight-lane floorplan (L1 to L10)*).

The hold of ``res_ready`` read from the models agrees with the flat block
by the models' own timer on the derivative's layout RM4. A top timed in
OpenSTA reads it from the models 2.1 to 6.7 ps more pessimistic than from
the flat block, and the hold of the job inputs 4.7 to 5.3 ps more, for the
reason given in section *Timing with the models*.

.. list-table::
   :header-rows: 1

   * - ``res_ready`` input hold (ps) as the model check prints it, model / flat
     - SS_aged
     - TT
     - FF
   * - ``cervera_me``, models' own timer (RM6)
     - -100.9 / -100.9
     - -89.7 / -89.7
     - -86.5 / -86.5
   * - ``cervera_me``, OpenSTA (RM6)
     - -100.9 / -98.8
     - -89.7 / -88.1
     - -86.5 / -86.1
   * - ``cervera_me_l8``, models' own timer (RM4)
     - -117.3 / -117.3
     - -99.3 / -99.3
     - -91.4 / -91.4
   * - ``cervera_me_l8``, OpenSTA (RM4)
     - -117.3 / -110.6
     - -99.3 / -94.6
     - -91.4 / -89.3

``make footprint-check`` compares an abstract with release 1.2's, which is
a 16-lane footprint. The derivative has no released footprint yet, so
``make l8-footprint-check`` stops with a failure.

Changes in release 1.5
----------------------

Release 1.5 clocks the block queue's macro through a clock gate enabled by
its access, which takes the block's power in the workload from 112.97 to
109.90 mW (specification, *Power at its cause*). The ports, packets,
interval, latency and footprint are release 1.3's, and ``make
footprint-check`` finds no difference from release 1.2's abstract and
placement. The LEF abstract is the same file as release 1.3's. The timing
models and the clock latencies above change with the new synthesis and
tree, by at most 0.9 ps in the latencies.

Changes in release 1.3
----------------------

Release 1.3 has the function of release 1.2 in a layout built again from
synthesis with planned clock trees (specification, *Clock schedule and
tree*). For the SoC top the footprint is release 1.2's: the outline, every
pin with its layer, shape and order, and the row of macros, which ``make
footprint-check`` compares with release 1.2's abstract and placement with
no difference. The scan chains hold the same flops in each chain, in another
order. What changes are the timing models and the clock latencies above:
``core_clk`` reaches its registers in six stages, by 212.8 ps at most at
SS_aged against release 1.2's 251.4 ps, its window banks' read clocks and
the block queue's clock two stages ahead of them, and ``fill_clk`` reaches
its registers about 75 ps later than before, through a late branch, with
the banks' write clocks ahead. The port arcs of the models carry all of it, so
the top times the ports as before. The route trial (``make top-route``) now
carries M8 and M9 supply straps across the block, continuing its own at the
same pitch and joined to every shape of its supply pins, as the SoC grid
will: the straps' pitch is 10.8 um on M8 and 21.6 um on M9, with the first
VSS strap centred 6.16 um from the block's origin on each axis, and a grid
that keeps them lands on the block's pins.

Changes in release 1.2
----------------------

Release 1.2 is release 1.1's layout with ECO 1, the early stop of the
bilateral search. A candidate with ``refine_en`` high whose centre cost
``E(0, 0)`` is below 256 is no longer refined: its offset is (0, 0), its
sub-pel offsets are 0, and it is scored at its initial list 1 position, as
the decoder does. Mode decision sees different ``dx``, ``dy``, ``sx``,
``sy`` and cost on such candidates, and can see another ``best_index`` on
the last result of their blocks. The ports, packets, interval, latency and
every rule above are unchanged.

For the SoC top nothing else changes. The pins, the outline, the LEF
abstract (but its header line), the scan chains and the clock trees are
those of release 1.1, as the frozen check of the ECO's sign-off run shows.
The Liberty models differ from release 1.1's by at most 0.02 ps in any
table value, and the clock latencies above by at most 0.1 ps (run EC2),
because the ECO's new wires add a little coupling to the nets that they
pass, 46 clock nets among them. The model
check and the route trial pass on the new views as on the old
(``make eco-model-check``, ``make eco-top-route``).
