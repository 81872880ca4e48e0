Eight-lane whole sign-off run on L17 (LF1)
==========================================

LF1 is the first whole sign-off run of ``cervera_me_l8``. A clean clone of
commit 0564171, beside the working copy so that the lock group compares the
lock, built the derivative with ``make l8-gds l8-handoff THREADS=6``
(routed database md5 f2b816d0..., layout L17) and ran ``signoff run
signoff/cervera_me_l8.toml -j 5`` on it, without ``--record``. It took 44
minutes.

.. code-block:: text

   PASS  goals        5 of 5 items passed
   PASS  faults       3 of 3 items passed, 665 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cervera_me_l8: run once with --record, and commit it
   SIGNOFF FAIL cervera_me_l8 (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

Every check group passed but the record, which fails because no run of the
derivative has yet written its figures with ``--record``. The derivative
is therefore not signed off, and the run that signs it off is release
1.6's ``make signoff --record`` from a clean checkout, which was not made.

.. list-table::
   :header-rows: 1

   * - Figure
     - LF1
   * - setup slack, SS_aged; hold slack, FF
     - +28.6 ps; +6.7 ps
   * - clock skew, port skew, clock slew (clocks group)
     - 21.0 ps; 12.5 ps; 34.8 ps
   * - power in the workload at TT (estimate)
     - 100.46 mW, of which 83.18 mW macros
   * - static IR drop (estimate)
     - 1.66%
   * - DRC, LVS
     - passed, no marker of a class beyond a stock block's; LVS passed
   * - bench interval, latency
     - 119.77, 145 cycles
   * - coverage, mutants
     - 100% of lines and branches; 30/30 and 20/20
   * - gate-level simulation
     - 24 of 24 runs
   * - synthesized cells, placed cells
     - 31,935; 43,869
   * - die, cell area, utilization
     - 19,564.9 um2; 6,243.4 um2; 67.2%

The power and the drop rest on the SRAMs' typical-only views. The DRC
deck, as for the 16-lane block, sees a sample of the die's windows a run.
