Clock wire below M6 (D11 to D14)
================================

Above the leaf buffers the clock trees run on M6 and M7, and the rule is zero
clock wire below M6. The tree cells' pins are on M1, so every net above the
leaves has to come down from M6 at each of its pins. We call each such way
down a descent. Ideally a descent is a via stack, with all five vias from M1
to M6 at one point. ``make clock-layer-check`` now follows every descent and
counts via stacks and planar wire below M6 apart. Planar wire within 1 um of
a pin passes only while ``signoff/pending`` lists ``clock_wire_below_m6``,
and planar wire further from a pin fails in any case. On D10's layout it
reads:

.. code-block:: text

   descents below M6 above the leaves: 871, of them 0 via stacks and 871 with planar wire
   planar clock wire below M6 above the leaves: 43.80 um in 224 nets (M2 9.87, M3 8.54, M4 15.84, M5 9.55), 43.80 um of it within 1.0 um of a pin

So no descent in D10 was a via stack. All these runs start from D10's
netlist. D11 runs the flow again from the pin stage, D12 from the floorplan,
where the tracks are made, and D13 and D14 from the tree stage.

Cause
-----

The descent at the input of ``clkbuf_1_0__f_core_clk`` in D10 is typical.
It climbs in three jogs of 21, 21 and 12 nm:

.. code-block:: text

   NEW M1 TAPER ( 88209 48519 ) VIA12
   NEW M2 TAPER ( 88209 48519 ) VIA23
   NEW M3 TAPER ( 88209 48519 ) ( * 48540 )
   NEW M3 ( 88209 48540 ) VIA34
   NEW M4 ( 88188 48540 ) ( 88209 * )
   NEW M4 ( 88188 48540 ) VIA45
   NEW M5 ( 88188 48528 ) ( * 48540 )
   NEW M5 ( 88188 48528 ) VIA56

Every via sits where a track of the layer below crosses a track of the
layer above, and the kit's tracks never give such a point for all five
vias:

=====  ==========  ================  =====================================
Layer  Direction   Tracks (nm)       Against the layer two below
=====  ==========  ================  =====================================
M1     vertical    x = 9 + 36k
M2     horizontal  y = 270r + 45,    odd nanometres only
                   81, ... 225
M3     vertical    x = 9 + 36k       meets M1 on every track
M4     horizontal  y = 12 + 48k      even, so never on an M2 track
M5     vertical    x = 12 + 48k      9 against 0 (mod 12), never on M3
M6     horizontal  y = 16 + 64k      12 against 0 (mod 16), never on M4
=====  ==========  ================  =====================================

The router offers a tree buffer's input only access points on the centre of
its vertical M1 strip (x = 27 nm from the cell origin, the strip runs from
y = 34 to 236 nm) and on the M2 tracks (45 to 225 nm up the row). From such
a point, M3 has to jog to the nearest M4 track, M4 to the nearest M5 track
and M5 to the nearest M6 track. The jogs come out at exactly the track
residues, 3, 9, 15 or 21 nm on M3 and M4 and 4, 12 or 20 nm on M5. Sites are
54 nm wide and the M1 tracks 36 nm apart, so a cell on every other site has
its strip on a half track, and M2 jogs 18 nm to reach M3. The jogs lie inside
the via pads (VIA34 reaches 20 nm either side on M4, VIA45 23 nm), but they
are planar wire all the same.

Fixes
-----

D11 moves the two clock ports onto the tree layer that crosses their edge
(``core_clk`` on M6 at the west edge, ``fill_clk`` on M7 at the north edge),
where the pin stage had put them. The other 492 pins keep their places, and
the root nets no longer come down at the ports. D11's tree has fewer nets
above the leaves than D10's (212 against 224) but more leaf buffers (500
against 444), so it has 908 descents against 871. The total rose a little,
and each descent stayed at 50 nm.

D12 treats the cause. M5 now starts at 21 nm and M6 at 28 nm, so M5 meets M3
every 144 nm in x and M6 meets M4 every 192 nm in y. After the tree is built
and repaired, the tree stage moves each tree cell along its row onto a site
whose clock input strip lies on such a column, clear of fixed cells,
blockages, the M5 straps and other tree cells, and fixes it there before
detailed placement. All 538 tree cells found a column, and 471 of them moved,
by 2.9 sites on average. A first pass that ignored the straps and searched 8
sites either way left 56 inputs with M4 jogs of 12 to 240 nm. Keeping the
columns clear of the straps and searching 12 sites cut them from 56 to 12
and brought D12 from 26.22 to 19.93 um. A descent now looks like this one in
D13, at the input of ``clkbuf_leaf_1_core_clk``, with 3 nm on M3 and the rest
stacked:

.. code-block:: text

   NEW M3 TAPER ( 63909 61209 ) ( * 61212 )
   NEW M5 ( 63909 61212 ) VIA56
   NEW M4 ( 63909 61212 ) VIA45
   NEW M3 TAPER ( 63909 61212 ) VIA34
   NEW M2 TAPER ( 63909 61209 ) VIA23
   NEW M1 TAPER ( 63909 61209 ) VIA12

D13 keeps the tree builder's doubled spacing on M6 and M7 only. Below M6 the
tree nets just drop to their pins, and the wide spacing there pushed some
stacks a column or a track aside next to a neighbour's wire. That took off
another 1.0 um.

D14 lines up the clock gates on their GCLK strip instead of CLK, wherever
GCLK drives tree cells alone. The CLK pin has an M2 bar 406 nm long that the
router can reach at any column, while GCLK has only its M1 strip. The gates'
share fell from 6.2 to 5.1 um, and the total to 18.09 um. One tree cell
(``clkbuf_0__009099_``) found no free column within 12 sites and stayed
where it was.

The tree changed with the moved tracks. From D12 on, the builder chose
SLVT buffers, 472 of them against D11's 644 LVT ones, and 156 nets run
above the leaves. We have not traced why the placement with the new tracks
led it there. The SLVT share stays at 16.5% of cells against the 28%
limit, and the worst clock slew at SS_aged is 38.2 ps.

Results
-------

=======================================  =======  =======  =======  =======  =======
Figure                                   D10      D11      D12      D13      D14
=======================================  =======  =======  =======  =======  =======
setup WNS at SS_aged (ps)                +15.9    +22.6    +26.3    +22.6    +30.1
hold WNS at FF (ps)                      +6.2     +5.4     +6.1     +6.0     +5.9
router markers                           0        0        0        0        0
clock nets above the leaves              224      212      156      156      156
descents below M6                        871      908      679      679      678
via stacks                               0        0        0        0        0
planar wire below M6 (um)                43.80    45.78    19.93    18.96    18.09
of it on M2 / M3 / M4 / M5 (um)          9.87 /   10.04 /  3.65 /   3.85 /   2.35 /
                                         8.54 /   9.09 /   7.64 /   7.60 /   8.42 /
                                         15.84 /  17.11 /  3.28 /   2.74 /   2.54 /
                                         9.55     9.52     5.36     4.77     4.77
planar wire for each descent (nm)        50.3     50.4     29.4     27.9     26.7
nets with planar wire below M6           224      212      156      156      156
utilization (cells, taps, macros)        68.4%    68.0%    67.2%    67.3%    67.3%
=======================================  =======  =======  =======  =======  =======

Slack is the final stage's figure on extracted parasitics. All of the planar
wire lies within 1 um of a pin in every run, and the route gate, the layout
checks and the floorplan check pass on D11 to D14.

What is left
------------

No descent is a via stack yet. At D14 the 465 buffer inputs on aligned
columns carry 8.4 um, 4.8 um of it the M3 jog from the M2 track to the M4
track, which no column or row can remove while M2 stays on odd nanometres
and M4 on even ones, and 2.9 um of M5 jogs where the router took an M4 track
that M6 does not meet. The rest lies at pins that cannot share the column.
The outputs of buffers that drive tree nets carry 4.6 um, because the
output strip sits an odd number of sites from the input strip. The clock
gates carry 5.1 um, because their CLK and GCLK pins are 324 nm apart. The
``clock_wire_below_m6`` row in ``signoff/pending`` carries the D14 figure.

Two attempts were not kept. An extra M2 track wherever M4 and M6 meet
would let a whole stack stand at one point, but the router leaves out tracks
that fall between a layer's own, and when the pattern was added to the
database directly, detailed routing stopped with 104 D and SI pins of the
SDFHx2 and SDFHx3 flops left with no access point. Letting each tree cell
also move one row up or down, to a row where an M2 track in its strip lies
3 nm from a point where M4 and M6 meet, brought the mean distance to 9.5 nm
on D13 but the planar wire only from 18.96 to 18.73 um, because the router
does not pick that access point, so the extra movement was left out.

Sign-off groups on D14
----------------------

The sign-off command's timing groups (``--only slack,clocks,electrical``)
pass every item on D14, as they did on D13 (+30.7 ps setup, +7.5 ps hold):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   setup_slack_ns 0.0338  hold_slack_ns 0.0074  clock_latency_ns 0.212
   clock_skew_ns 0.0213  port_skew_ns 0.0078  clock_slew_ps 33.3

Against D10 the smaller SLVT tree is 82 ps faster to the registers and its
skew is 7.4 ps larger, inside the limits. The drc group passes on the GDS of
D13 and of D14, on the same 50 of the die's 247 windows as SO2, with 21,271
and 21,285 markers in the rules that stock blocks break (21,904 in SO2) and
none outside them:

.. code-block:: text

   PASS  drc          3 of 3 items passed

The routed netlists of D13 and D14 are equivalent to the RTL
(``make equiv-final``), and all 16 scan chains shift on both
(``make scan-shift``).

Not run on D11 to D14: the sign-off command's ir and lvs groups, and the
whole command in one run.
