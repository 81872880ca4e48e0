# Settings of the eight-lane derivative, over those of the 16-lane block

# Floorplan
# Outline from the derivative's synthesis with the 16-lane block's measured
# growth to the routed layout (run record, Eight-lane floorplan)
set layout_growth 0.304
set frozen_core {165.78 110.70}

# Macros
# The 16-bank row is longer than this core is wide. List 0's row stays under
# the north strip at the west, list 1's stands flipped on a strip along the
# south edge at the east, and the block queue stands west of it.
set window_rows {0 {west north} 1 {east south}}
set south_strip_rows 36
set queue_beside_window 1

# Pins, with no frozen footprint: each group over a stretch of its edge (um
# from the die's south or west edge), both clock pins near the middle of
# the north edge
set frozen_pin_file ""
set clock_pin_places {core_clk 84.9 fill_clk 79.0}
set clock_pin_clearance 0.5
set pin_stretches {
    {res_*} west 8.0 46.0
    {job_*} west 47.0 76.0
    {scan_* core_rst_n} west 77.0 90.0
    {fill_*} north 45.0 120.0
}
set west_pin_size {0.084 0.024}
set north_pin_size {0.032 0.072}

# Placement
# The fill port's control registers went to the south strip under list 1's
# row, 100 um from the fill pins, and the one late fill_clk branch then
# reached them with 75 ps of slew. A fence keeps them, with the fill side's
# reset synchronizers, in the north strip by the fill pins; their paths to
# list 1's banks are fill paths with over 500 ps of slack. The holding
# register stays outside it, in the strip west of it.
set placement_fences {
    fill_port {96.0 107.0 110.0 112.86}
    {u_block.u_fill.* u_block.u_core_rst_fill_sync.* u_block.u_fill_rst_sync.*}
    {u_block.u_fill.hold_q* u_block.u_fill.u_hold_gate.*}
}

# Clock tree
# The spine stands under the clock pins at the middle of the die and the
# ribs run 14.4 um apart as in the 16-lane block, the last in the north
# strip. List 1's banks are clocked from early drivers of their own in the
# south strip.
set clock_spine_x 84.9
set clock_spine_centre_y 55.0
set clock_root_y 109.3
set clock_rib_rows {6.2 20.6 35.0 49.4 63.8 78.2 92.6}
set clock_north_rib_y 107.6

# The root net reached 140 um to list 1's early drivers in the south strip,
# whose inputs saw 70 ps of slew at SS_aged (run record, Eight-lane
# closure). A repeater by the trunk driver takes that branch, and list 1's
# bank gates drive their pins without the pin buffer, so every bank pin
# keeps four stages. The gates' 6 fF clock inputs then need two early
# drivers along the row.
set clock_early_places {win0 {45.0 108.3} win1 {{102.5 8.0} {146.5 8.0}}}
set clock_early_repeaters {win1 {98.0 52.0}}

# A segment of less than one leaf cluster joins its nearest neighbour, and
# so does one of fewer than three leaf cells: rib 0's east outer segment
# (26 registers on two leaf buffers) came 6 to 12 ps before the next one,
# since its rib driver had almost no load.
set clock_segment_minimum 18
set clock_segment_leaf_minimum 3

# The west outer segments of ribs 1 to 3 hold 690 to 740 registers, mostly
# gated, and came 12 to 15 ps after the median segment: 5 ps in the spine
# stage, with seven rib drivers on one spine driver, and 7 ps in the rib
# stage, with 23 to 28 leaf cells on each half. They are cut in three, and
# the west outer spine takes its ribs in bands of at most four drivers.
# Rib 4's east inner segment (354 registers, 24 leaf cells) is cut in two,
# since its far gates saw 60 to 61 ps of slew.
# The north rib's east half (343 registers, 25 leaf cells on 91 um of
# wire) gave its far gate 60.3 ps of slew at SS_aged once the fill port's
# registers had moved into the north strip, so the limit stands below it.
set clock_segment_limit 320
set clock_segment_part_size 250
set clock_spine_rib_limit 4

# The inner lower spines' ribs are centred on the block queue (west) or on
# list 1's row (east), and legalization put each driver beside rib 0's.
# Rib 0's registers then came up to 13 ps early and rib 3's 4 ps late on
# the east. Each stands north of the macros instead, by rib 3's driver.
set clock_spine_places {
    west,inner,lower {71.0 49.7}
    east,inner,lower {105.4 49.7}
}

# Hold
# The scan ports' first links cross up to 85 um of the die and lost up to
# 10.6 ps from global route to the routed layout (run record, Eight-lane
# closure).
set hold_port_pad_margin 15

# Own checks
# The derivative's clock wire below M6 is an open item of its own.
set clock_wire_pending_key clock_wire_below_m6_l8
