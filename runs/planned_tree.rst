Planned clock tree and hold at its cause (T1 to T12)
====================================================

Release 1.3 builds both clock trees to the plan in the specification
(*Clock schedule and tree*) instead of leaving their depth to the tree
builder, and moves hold repair to the global routes. The runs below all
start from the same synthesis of the folded RTL (49,273 cells) and the same
placement, and each was judged at the tree stage or at global route before
anything was routed. Arrivals are register clock arrivals from
``flow/9_cts.tcl``'s own report, at SS_aged (latest) on placement estimates.

Gate copies
-----------

The 32 register gates of ``core_clk`` drive 47 to 576 registers each,
spread over 40 to 80 um, so a gate cannot be the stage that drives its
registers. Each leaf cluster of a gate's registers takes a copy of the gate,
with the gate's enable and test enable, on the same rib as the leaf buffers
of the ungated registers. From T1 on every register of ``core_clk`` saw the
same number of stages, which ``make clock-level-check`` holds on the routed
DEF.

The equivalence checker did not decide a netlist with a single copied gate
in 25 minutes, where the same netlist without the copy took 20 s, and with
``cloned_gates: allow`` or ``clock_gates: as_enables`` it was still open
after 15 minutes. The proof in ``make equiv-final`` therefore folds each copy
back into its gate after checking that both take the same enable, test
enable and clock up to buffers and inverter pairs (``tools/equiv.tcl``),
and ``make equiv-fold-bad`` shows that a copy with another gate's enable is
refused. The sign-off command's own ``equiv`` and ``rtl`` checks take the
copies as they are.

Skew
----

======  ============================================  ==================  ==========
Run     Change                                        core_clk (ps)       Buffers
                                                                          above leaves
======  ============================================  ==================  ==========
T1      half ribs fed from the spine, 2 spine         121 to 242          31
        drivers, arrival-chasing leaf sizing          (122 to 300 after)
T2      rib drivers at the middle of each half rib,   155 to 224          34
        clock wires priced on M6, north spine at
        y = 99
T3      inner and outer rib segments, 4 + 1 spine     172 to 230,         56
        drivers at the centre                         bimodal
T4      spine drivers at their rib columns            199 to 222          56
T6      sizing judged at SS_aged and FF together      202 to 230          59
T9      upper levels of short nets: trunk driver,     225 to 261          53
        side drivers, 8 spine drivers, 6 rib rows
T11     crowded segments cut in two, sizing kept      see the sign-off    58
        under 42 ps of slew                           record
======  ============================================  ==================  ==========

T1's spread came from the ribs. A half rib of 92 um fed from the spine put
its far leaves 50 ps behind its near ones, and the first leaf sizing, which
aimed every leaf at the median arrival, chased the load that the other
leaves put on the rib and spread the arrivals to 300 ps. From T2 each leaf
is sized toward the median leaf delay, not an arrival, and each rib driver
sits where its registers are centred.

T3 showed two peaks, 190 to 200 ps and 215 to 225 ps. The second was the
west end of the register field, where the job port, the block queue and the
result registers put about 2,400 registers into 45 um, fed over 70 um of
spine. T4 moved those spine drivers to their columns. T5 clocked the fill
registers through three HB4 delay cells, which put them 340 ps late at
SS_aged for 152 ps at FF, the delay cell growing twice as much as a buffer
from FF to SS_aged, and was dropped for a chain of BUFx2.

A scan link in T4 missed hold at FF by 8 ps with 21 ps between launch and
capture, though the two were 3 ps apart at SS_aged: a weak cell sized to
match at SS_aged does not match at FF. From T6 each size is judged on the
arrival at both corners, FF counted twice.

The first whole-command timing run (on T8's layout) read 146 to 160 ps of
slew on the root net, which then reached 75 um west to a spine driver, along
the north strip to the 16 read gates and 130 um to the block queue. T9 keeps
every net of the tree within about 50 um of its driver: a trunk driver at
the middle of the field, a side driver for each half and one for the north
strip, eight spine drivers, six rib rows at 14.4 um, and two early drivers
by each root for the bank gates. Registers see six stages on ``core_clk``.
T11 cuts the segments that hold more than 400 registers in two (the west
end's outer segments had 40 leaf cells and 80 to 90 ps of slew) and keeps
the sizing under 42 ps of slew on placement estimates.

Hold at its cause
-----------------

======  ===============================================  ==========  =====================
Run     Hold repair                                      Insertions  Where
======  ===============================================  ==========  =====================
GR1     at the tree (1,623) and at global route (1,077)  2,700       ports, scan links
GR2     at global route only                             2,027       775 job, 323 fill
                                                                     ports
GR3     own pads at the capture pins, then the repair    1,833       the repair's own
                                                                     padding, 794 cells
                                                                     for 36 ends
GR4     own pads, the repair only for ends without       1,026
        setup slack for a pad
T10     as GR4 on T10's tree                             1,005       214 scan links,
                                                                     788 elsewhere
T12     as T10, pads aimed at 6 ps and at 10 ps on the   1,160       261 scan links,
        input ports' capture pins, pins frozen                       7 bank write pins,
                                                                     892 elsewhere
======  ===============================================  ==========  =====================

With the write and read offsets of the plan, no cell is left at a bank's
write or read pins or at the block queue from T7 on. The insertions that
remain are those that the specification's port budgets ask for: the input
ports' capture registers, which need 40 to 75 ps of data delay at the
minimum input delay of 0 at the mean clock arrival, and the fill port's
scan links, which need about 20 ps for ``fill_clk``'s 40 ps of hold
uncertainty. Before global route, 256 ``job_data`` pins needed 41 ps, 128
``fill_tdata`` pins 66 ps, 152 fill scan links 20 ps and 52 core scan links
9 ps at FF.

The repair padded them with about three cells a pin, and in GR3 it took 794
cells for 36 failing ends after the pads: it also pads every end that meets
hold narrowly against crosstalk, which no limit asks for. From GR4 each
register or macro input that misses the 5 ps margin takes delay cells at its
own pin, one at a time, chosen by what is still missing, and the repair runs
only for the ends without the setup slack for a pad. A macro input takes a
buffer first, since a delay cell on a bank's data pin reached 145 ps of slew
at SS_aged in T10. With all pads aimed at the repair's 5 ps margin, the
routed layout's hold came to 0.0 ps on the input ports' capture pins, which
lost 5 ps from global route to the routed layout, so T12 aims those at
10 ps and the rest at 6 ps.

T12 also puts every pin where release 1.2 has it. The pin placer, given the
folded netlist, had moved 368 pins, and placed on the grid it drew the north
pins 70 nm long where release 1.2's are 69 nm, so the pins are now drawn
from a table of release 1.2's abstract (``flow/frozen_pins.txt``), and
``make footprint-check`` finds no difference.

Scan links
----------

The chains are stitched again at the tree stage. A link between two rib
segments sees the full OCV of the branches below the root, about 12 ps at
FF, so each chain takes its flops segment by segment, from the segment with
the latest clock to the earliest, and keeps its course through its band
inside a segment. Ordering by arrival in steps of 6 ps across segments (T7)
left 720 links padded, ordering by segment (T8) 429 and with the balanced
tree of T10 214, 150 of them the fill port's.

What was not run
----------------

Every run here was judged on the flow's own timing. The sign-off command's
timing groups were run on T8's and T9's layouts only (electrical failed on
slew both times, which T9 and T11 mend), and the whole sign-off run is in
the record *Release 1.3*.
