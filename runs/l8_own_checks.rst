Eight-lane own checks and hand-off (OC1, OC2)
=============================================

OC1 ran the derivative's own checks that need its routed netlist or views
on layout L14, rebuilt byte for byte from commit 4f51f5e in a clean clone
(``build/l8/pnr/12_final.odb`` md5 f0281c01..., as in the record
*Eight-lane closure (L11 to L14)*), with ``make l8-TARGET THREADS=6``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result on L14
   * - ``l8-scan-shift``
     - 16 of 16 chains passed, 5,883 flops (15 chains of 382 or 383 on
       ``core_clk``, one of 152 on ``fill_clk``), no unknown
   * - ``l8-scan-shift-bad``
     - chains 4 and 9 refused, the others passed
   * - ``l8-xcheck-netlist``
     - 401 core and 235 fill samples, 0 unknown
   * - ``l8-xcheck-netlist-bad``
     - the short core reset refused, 800 unknown
   * - ``l8-handoff``
     - 15 views named ``cervera_me_l8``, the abstract and three models
       committed under ``handoff/cervera_me_l8/``
   * - ``l8-model-check``
     - pass, every figure within 2 ps, and within 0.3 ps for the result
       group at each corner
   * - ``l8-model-check-bad``
     - refused on exactly the two output figures of the result group
   * - ``l8-top-route``
     - pass at both origins with both routers, 494 of 494 nets routed, no
       marker, 18 of 18 supply shapes joined for each net
   * - ``l8-top-route-bad``
     - the whole-block obstructions (494 nets), the moved pin and the eight
       moved ``VSS`` shapes on M9 refused
   * - ``l8-clock-layer-check``
     - 16.92 um of planar clock wire below M6 at pins in 582 descents, the
       open item ``clock_wire_below_m6_l8``

The layout checks, the route gate and the floorplan check passed on L14
in the record *Eight-lane closure (L11 to L14)*. The model check timed the
flat block with the models' own timer, and again with OpenSTA for the
integration notes (``MODEL_TIMER`` set to OpenSTA's ``sta``), which also
passed, within 0.2 ps on ``res_ready``'s hold.

Not run on L14: the sign-off command's gatesim, equiv, rtl, structure,
crossings, DRC, LVS and the other groups of a whole run, and the
footprint check, which holds release 1.2's 16-lane footprint.

OC2 on L17
----------

The tree of L17 (record *Eight-lane closure (L11 to L14)*, section on the
clock skew goal) changes the netlist's clock cells, so OC2 ran the same
targets on L17, rebuilt byte for byte from commit 0564171 (md5
f2b816d0...). Every target gave OC1's result: 16 of 16 chains shifted,
chains 4 and 9 refused in the damaged copy, no unknown output of the
netlist after reset and the short reset refused, the model check passed
and its damaged model refused on the two result output figures, and the
top route passed at both origins with both routers while the three damaged
abstracts were refused. The views committed under ``handoff/cervera_me_l8/``
are L17's.

On L17 the model check's flat timing by OpenSTA, which the integration
notes quote, no longer agrees on ``res_ready``'s hold: the models read
-95.1, -82.6 and -77.5 ps at SS_aged, TT and FF against -81.4, -72.9 and
-71.8 ps flat, as on the 16-lane block, where the place-and-route timer
takes two inputs of one cell on one net as switching together. By the
models' own timer, which ``make l8-model-check`` uses, they agree.
