Layouts of the reset mend (RM1 to RM6)
======================================

Commit 1df7500 makes a core reset clear the fill port's whole load state
(record *Power-up with the core reset alone (PU1 to PU10)*). The change is
a few reset terms on the fill port's registers, but it changes both
netlists, and the placer then put some registers elsewhere. We laid both
designs out again from synthesis rather than patching the routed
databases, since the flow reproduces a layout in about 20 minutes and an
ECO would have had to rewire the fill port's next-state logic. Every run is
``make final layout-checks`` from the working copy, ``THREADS=8`` for the
16-lane block and ``THREADS=6`` for the derivative. The RMS runs are the
sign-off command's layout groups alone (``--only
slack,clocks,electrical,placement,power,goals``); their goals group also
lists the two bench figures as errors, because the bench is not among
those groups.

==============================  ============  ============  ============  ============  ============  ============
Figure                          RM1 (16)      RM5 (16)      RM6 (16)      RM2 (8)       RM3 (8)       RM4 (8)
==============================  ============  ============  ============  ============  ============  ============
setup, hold (final, flow)       +23.9, +3.0   +23.3, +2.8   +21.7, +2.8   +20.1, +4.7   +17.0, +3.7   +24.4, +4.5
clock slew check, SS_aged       55.8 ps       55.7 ps       56.3 ps       75.5 ps       60.3 ps       52.0 ps
buffers above the leaves        58            59            60                                        59
hold insertions                 1,204         1,216         1,208                                     1,180
clock skew, SS_aged             26.2 ps       25.5 ps       23.8 ps                                   21.2 ps
setup, hold (sign-off)          +28.2, +4.6                 +28.8, +4.2                               +31.0, +5.8
port skew (sign-off)            10.8 ps                     11.1 ps                                   14.2 ps
power in the workload, TT       109.89 mW                   110.05 mW                                 100.42 mW
clock wire below M6             21.01 um                    21.12 um                                  18.61 um
==============================  ============  ============  ============  ============  ============  ============

The sign-off figures of RM1, RM6 and RM4 are from RMS1, RMS3 and RMS2. RM5's
clock skew is our own reading (below). Router markers were 0 in every run,
and utilization stayed at 66.2% (16 lanes) and 67.2% (derivative).

Synthesis of the mended RTL gave 49,615 cells (7,763 registers) at 16
lanes and 31,796 (5,891 registers) at 8. The 16-lane flow with empty fence
and the old tree settings rebuilt RM1 byte for byte after the fence was
added to the placement stage (``build/pnr/12_final.odb`` md5 faa5a3f2).

The derivative's fill clock (RM2, RM3)
--------------------------------------

RM2 failed the clock slew check at the input of a ``fill_clk`` leaf buffer:

.. code-block:: text

   FAIL  SS_aged func: 6980 clock pins (5924 sinks), worst slew 75.5 ps at fill_clk_leaf_411/A, limit 60 ps

The fill port's control registers (``beat_q``, ``loading_q``, ``dest_q``,
the ownership synchronizer) had gone to the south strip under list 1's
row, at y = 2 to 9 um, where the address and enable of list 1's banks
are. The tree drives every ungated ``fill_clk`` register from one late
buffer at the centroid of all fill registers, which the 128-bit holding
register pulls into the north strip (72.1, 108.3). The leaf at (85.1,
11.1) hung on 110 um of wire. A placement fence (``placement_fences`` in
the derivative's settings) now keeps the fill port's registers other than
the holding register, and the fill side's two reset synchronizers, in a
14 by 5.9 um box of the north strip by the fill pins. Their paths to list
1's banks are fill paths, which keep hundreds of ps of slack.

RM3 met the fill clock but put 60.3 ps on the clock pin of a gate copy at
the far west end of the north rib's east half:

.. code-block:: text

   core_clk_rib_7_east_inner_0_clk   25 loads, 343 registers, 91.4 um of wire

That half is the largest segment of the tree, and the next one holds 302
registers. The derivative's segment limit went from 350 to 320, which cuts
that half alone. RM4 reads 52.0 ps at SS_aged, and its layout groups
(RMS2) pass every goal: clock skew 21.2 ps, port skew 14.2 ps and the die
at 19,565 um2.

The 16-lane clock skew (RM5, RM6)
---------------------------------

RM1 passed every layout check, but RMS1 read the clock skew at 26.2 ps
against the goal of 25 ps. We read the ``core_clk`` register arrivals at
SS_aged on extracted parasitics of the routed database and grouped them by
rib driver, taking each pin halfway between its late and early arrival as
the sign-off figure does. That reading gave 26.1 ps. The late end was rib
3's west outer segment, two halves of 350 and 351 registers whose means
came at 223.1 and 223.5 ps, 9 ps after the median segment. Their spine
driver fed seven rib drivers and took 34 to 35 ps to their inputs, where
the east inner spine driver took 30 ps to three. The early end was one
register of rib 5's east inner segment at 201.5 ps.

RM5 cut segments in parts of at most 350 registers, which cuts only rib
3's west outer segment, in three. Its means fell by about 2 ps, and the
spread read 25.5 ps. RM6 also starts a further spine driver once a spine
driver holds five rib drivers, which takes rib 5's west outer drivers off
the west outer upper spine driver. The spread read 23.9 ps, with rib 2's
west outer segment (lower spine, 324 registers, mean 220.7 ps) at the late
end, and RMS3 gave 23.8 ps. RM6 uses the 60th buffer above the leaves that
the tree's own target allows. The derivative's settings override both
values, so its layout does not change.

Not done
--------

RM2 and RM3 stopped at the clock slew check, so their other layout checks
did not run. No ECO on the routed databases was tried. The fence was judged only on the
derivative, where it is set. The clock wire below M6 stays open at 21.12
um in 743 descents (RM6) and 18.61 um in 592 (RM4), rows of ``tb/pending``.
