Whole sign-off with the pins on the kit's grid (SO5)
====================================================

SO5 is ``make signoff SIGNOFF_FLAGS="-j 6 --record"`` in a fresh clone of
commit 80cfa38, with an empty build folder. It built the aged view,
synthesized, ran every layout stage to the GDS, ran all 22 own checks with
their damaged inputs (the top-level route trial among them), wrote the
hand-off views and ran the whole sign-off command. The clone's final DEF is
byte for byte that of run D16. It took 2,262 s and ended in

.. code-block:: text

   own-checks: 22 passed
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed, 491 s
   PASS  clocks       16 of 16 items passed, 911 s
   PASS  ir           2 of 2 items passed, 947 s
   PASS  drc          3 of 3 items passed, 1030 s
         note: the deck ran on 50 of the die's 247 windows; --seed draws others
         note: 22239 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1191 s
   PASS  rtl          7 of 7 items passed, 1202 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cervera_me: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The clone stood in a folder with no copy of the locked limits next to it,
so the lock group found nothing to compare and was not applicable. The
release run on the next commit was made in a clone where the lock group
runs. ``runs/signoff.csv`` was recorded from SO5.

The own checks printed, among their other lines:

.. code-block:: text

   ok    SS_aged func: 9032 clock pins (7796 sinks), worst slew 38.1 ps at clkbuf_0__009079_/A, limit 60 ps
   descents below M6 above the leaves: 837, of them 0 via stacks and 837 with planar wire
   planar clock wire below M6 above the leaves: 26.99 um in 244 nets (M2 3.87, M3 11.73, M4 4.45, M5 6.94), 26.99 um of it within 1.0 um of a pin
   open  26.99 um of planar clock wire below M6 at pins is an open item, listed in signoff/pending as clock_wire_below_m6
   ok    SLVT share 16.9% at most 28%
   model_check: PASS
   top-route-bad: the whole-block obstructions and the moved pin were refused

============================  ============  ============
Figure                        SO3 (D14)     SO5 (D16)
============================  ============  ============
setup slack, SS_aged func     +33.8 ps      +25.0 ps
hold slack, FF                +7.4 ps       +6.7 ps
setup slack, shift mode       +551 ps       +566 ps
static drop, VDD, VSS         1.67%, 1.38%  1.67%, 1.38%
DRC markers outside stock     0             0
power (workload, estimate)    113.1 mW      113.0 mW
placed cells                  69,936        67,907
cell area                     9,300.4 um2   9,154.9 um2
utilization                   67.3%         66.6%
signal wire                   396,458 um    390,403 um
clock latency (SS_aged)       212 ps        219 ps
clock skew                    21.3 ps       19.3 ps
port skew, core / fill        7.8 / 3.5 ps  4.2 / 7.5 ps
planar clock wire below M6    18.09 um      26.99 um
============================  ============  ============

Setup lost 8.8 ps against SO3. The tree of D16 came from the SLVT list on a
new placement, and in the threshold trace the same tree repaired twice
varied by 5 to 9 ps, so we did not chase the difference. Mutants 18 and 30
survive as before, 28 of 30 general and 20 of 20 control mutants are caught,
and lines and branches are covered in full.

The power and IR figures rest on the SRAMs' typical-only views and are
estimates. The lvs group traces metal and vias to the cells' pins and
extracts no device. The rtl group rests 699 of its 25,989 compare points on
random cycles, and eqcheck proves the routed netlist (``make equiv-final``).

DRC on further windows (DR6, DR7)
---------------------------------

Each DRC run sees 50 of the die's 247 windows, drawn by its seed. Two more
runs of ``signoff run signoff/cervera_me.toml --only drc --seed N -j 2``
were made on SO5's build, each with its own ``--out``:

=====  ====  =======================  =============  ======
Run    Seed  Markers outside stock    Stock markers  Time
=====  ====  =======================  =============  ======
DR6    2     0                        20,363         972 s
DR7    3     0                        21,721         1,095 s
=====  ====  =======================  =============  ======

Both passed. The draws were not compared with each other or with SO5's, so
how many different windows the three runs covered is not known.
