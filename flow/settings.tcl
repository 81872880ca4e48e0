# Flow settings, by stage

# Kit
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeregfile_128x64.lef \
    $platform_dir/lef/fakeram7_64x256.lef]
set site asap7sc7p5t
set bank_master fakeregfile_128x64
set queue_master fakeram7_64x256

# Design and corner
# The Makefile names the design and its build folder. The 16-lane block is
# the default, and a derivative's own values come from its settings file at
# the end.
set top [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "cervera_me"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set netlist $build_dir/synth/$top.v
set sdc_file constraints/cervera_me.sdc
set flow_mode func
set flow_corner SS_aged
set corner_libraries {SS_aged AGED_LIBS TT TT_LIBS FF FF_LIBS}
set pnr_dir $build_dir/pnr
set report_dir $pnr_dir/reports

# Cells kept out of repair; RVT serves only the instantiated clock gates and
# DFFHQx4/DFFLQx4 have no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_R}

# Routing layers; M8 and M9 carry power only
# Signals may use M1 to M7. The router starts at M2 because M1 holds the
# cells' pins and rails.
set signal_layers M2-M7
# The clock range binds the tree's nets above its leaf buffers; leaf nets,
# which drive register and macro clock pins, route as signals.
set clock_layers M6-M7
set clock_estimate_layer M6
set lowest_signal_layer M1
set highest_signal_layer M7
set power_layers {M8 M9}

# M8 and M9 have no resistance in the platform's setRC.tcl
set extra_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Floorplan
set target_utilization 0.66
set aspect_ratio 1.5
set repair_allowance 0.20
set core_margin 2.16
# Outline frozen at RTL freeze (run P8's synthesis)
set frozen_core {185.22 123.66}
set utilization_band {0.63 0.69}

# Tracks: the kit's, with M5 to M7 moved
# The kit's M5 tracks never meet those of M3 (offsets 12 and 9 nm, 0 and 9
# mod 12), nor M6 those of M4 (16 and 12 nm, 0 and 12 mod 16), so every way
# down from M6 to a cell pin jogged on M3 to M5. These offsets make M5 meet
# M3 every 144 nm in x and M6 meet M4 every 192 nm in y.
set moved_tracks {
    M5 {-x_offset 0.021 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048}
    M6 {-x_offset 0.021 -x_pitch 0.048 -y_offset 0.028 -y_pitch 0.064}
    M7 {-x_offset 0.016 -x_pitch 0.064 -y_offset 0.028 -y_pitch 0.064}
}

# Macros
# Each window is a row of four mirrored pairs against a west or east core
# edge and a north or south strip of rows. A south row is flipped, so that
# its read pins face the engine and its clock pins the strip.
set window_rows {0 {west north} 1 {east north}}
set north_strip_rows 36
set south_strip_rows 0
set channel_width 5.0
set bank_pin_layer M4
# The queue stands at the south edge, either this far from the west edge of
# the core or west of a window's row with a gap
set queue_west_offset 40.0
set queue_beside_window ""
set queue_gap 2.0
set macro_halo_x 1.0
set macro_halo_y 0.54

# Pins
# Every pin sits on a layer whose tracks are the kit's (M4 and M7), so that a
# top on the kit's grid reaches it. The moved M5 and M6 tracks stay inside.
set pin_horizontal_layer M4
set pin_vertical_layer M7
set west_port_patterns {job_* res_* scan_* core_rst_n}
set north_port_patterns {fill_* core_clk}
# Places frozen with release 1.2's footprint. The clock ports sit on M7, a
# tree layer, so the root nets need no vias below M6.
set frozen_pin_file flow/frozen_pins.txt
set clock_pin_layers {core_clk M7 fill_clk M7}

# Taps: the kit's rule is 30 um from every cell, both wells
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_row_min_width 14

# Scan swap: every flop but the reset synchronizers takes its scan twin
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
    DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}
set scan_enable_port scan_en
set scan_skip_patterns {u_*_rst_*sync.*}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.2}
# M8 straps every 10.8 um and extra M5 straps over the macros bring the
# banks' 3 mW each down to M4 over short M5 runs: at a 21.6 um M8 pitch and
# the 5.4 um M5 pitch alone the drop reached 3.3% at the window row.
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 4.0}
set m9_strap {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
set m5_m8_cut_pitch {0.078 0.078}
set m5_m8_max_rows 4
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.4 offset 1.2}
set m8_m9_cut_pitch {0.114 0.114}

# Placement
set placement_density 0.70

# Fences: name, box in um, cell name patterns and their exceptions
set placement_fences {}

# Scan chains: 15 on core_clk, one on fill_clk
set scan_flop_pattern SDF*
set core_chain_count 15
set sync_first_stage_pattern {*_sync.stage_q*}
set sync_second_stage_pattern {*_sync.sync_q*}
set scan_chain_file $pnr_dir/scan_chains.txt

# Clock tree
# Planned levels (specification, Clock schedule and tree). core_clk: a root
# in the north strip, an M7 trunk to the spine drivers in the middle of the
# register field, a rib driver at the spine for each half rib, then one leaf
# cell for each cluster: a leaf buffer, or a copy of the cluster's clock gate.
set macro_clock_pins {clk rclk wclk}
set clock_spine_x 94.77
set clock_spine_centre_y 42.0
set clock_root_y 122.5
set clock_rib_rows {6.2 20.6 35.0 49.4 63.8 78.2}
set clock_north_rib_y 120.9
set clock_rib_driver_offset 1.5
set clock_cluster_size 18
set clock_gate_cluster_size 18
# Where the register gates stand: at the leaves, a copy for each cluster, or
# at the ribs, a copy for each segment above leaf buffers of its own
set clock_gate_level leaf
# Early drivers of the bank gates, by window and place; with none, two by
# the root, one for each half of the north strip
set clock_early_places {}
# Repeaters between the root and a window's early driver, by window and
# place. That window's bank gates then drive their pins themselves.
set clock_early_repeaters {}
set clock_cluster_minimum 6
set clock_segment_minimum 0
set clock_segment_leaf_minimum 0
set clock_segment_limit 400
# Parts of a cut segment, at most this many registers each (0: in two).
# Rib 3's west outer segment (701 registers) came in two halves of 350
# whose means stood 9 ps over the median segment and set a clock skew of
# 26.1 ps at SS_aged after the fill port's reset change moved the
# placement, so no part takes more than 350. Only that segment is cut in
# three.
set clock_segment_part_size 350
# Rib drivers on one spine driver before a further one takes the next ribs
# of its half (0: no limit). The west outer upper spine driver took seven
# rib drivers and 34 to 35 ps to their inputs, against 30 ps for three on
# the east, and its ribs set the late end of the clock skew.
set clock_spine_rib_limit 5
# Spine drivers placed by hand, by side, part and half (west,inner,lower),
# where the centroid of their rib drivers falls on a macro
set clock_spine_places {}

# Tree cells, SLVT by name
# Left to choose, the builder of earlier releases took LVT or SLVT on small
# changes of placement. SLVT reaches the registers about 80 ps sooner at
# SS_aged than LVT, for about 10 uW more leakage at TT.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_spine_buffer BUFx24_ASAP7_75t_SL
set clock_rib_buffer BUFx24_ASAP7_75t_SL
set clock_macro_buffer BUFx6f_ASAP7_75t_SL
set clock_early_buffer BUFx24_ASAP7_75t_SL
set clock_macro_gate ICGx3_ASAP7_75t_SL
set clock_bank_pin_gate ICGx8DC_ASAP7_75t_SL
set clock_queue_gate ICGx8DC_ASAP7_75t_SL
# Leaf cells by cluster size: up to the count, the cell
set clock_leaf_buffers {6 BUFx3_ASAP7_75t_SL 12 BUFx4f_ASAP7_75t_SL 18 BUFx5_ASAP7_75t_SL 99 BUFx6f_ASAP7_75t_SL}
set clock_leaf_gates {6 ICGx2_ASAP7_75t_SL 12 ICGx3_ASAP7_75t_SL 18 ICGx4_ASAP7_75t_SL 99 ICGx5_ASAP7_75t_SL}
set clock_buffer_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_gate_sizes {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
# Segment gates, with the gates at the ribs
set clock_segment_gate ICGx5_ASAP7_75t_SL
set clock_segment_gate_sizes {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
# fill_clk's late branch: the write gates lead the fill registers by these
set fill_late_buffers {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_register_stages {core_clk 6 fill_clk 10}
set clock_balance_rounds 2
# Sizing for balance keeps the tree's slew at SS_aged under this, on
# placement estimates, against the 60 ps limit after extraction.
set clock_balance_slew 42
# Sizing takes the smallest size within this error of the best one (0: the best)
set clock_balance_tolerance 0
set clock_rib_sizes {BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

set hold_margin 5
# The platform bars every *xp* cell; hold repair may use its delay cells.
set hold_delay_cells {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Delay cells at the capture pins, by the hold slack still missing (ps at
# the worse corner). The RVT HB4 gave more delay a cell but 142 ps of slew
# at SS_aged, over the 120 ps limit.
set hold_pad_cells {10 HB1xp67_ASAP7_75t_L 20 HB2xp67_ASAP7_75t_L 30 HB3xp67_ASAP7_75t_L 999 HB4xp67_ASAP7_75t_L}
set hold_pad_limit 4
# Pads aim a little past the repair's margin, the input ports' capture pins
# further: they lost 5 ps from global route to the routed layout.
set hold_pad_margin 6
set hold_port_pad_margin 10
set hold_pad_macro_buffer BUFx4f_ASAP7_75t_L
set hold_pad_setup_reserve 20

# Threshold voltage by slack on the global routes: SLVT cells that keep this
# much setup slack (ps at SS_aged) as LVT become LVT; 0 leaves them
set vt_recovery_margin 0

# Routing and fill
set lowest_routed_layer M2
set bank_pin_keepout {layer M5 inside 0.5 outside 0.05}
# Each threshold flavour has its own implant, so fill comes in all three.
set filler_masters {
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}

# Layout checks
set clock_ports {core_clk fill_clk}
set clock_slew_limit 60
set clock_check_corners {SS_aged TT FF}
set clock_check_modes {func shift}
set clock_tree_layers {M6 M7}
set slvt_share_limit 0.28
set clock_pin_access_reach 1.0
set hold_insertion_limit 1500
# Planned stages to the macro clock pins; the registers' are the tree
# stage's clock_register_stages.
set clock_macro_stages {core_clk {rclk 4 clk 4} fill_clk {wclk 4}}
set clock_buffers_above_leaves_limit 60
# The clock layer check's open item in tb/pending
set clock_wire_pending_key clock_wire_below_m6
# Footprint of release 1.2: outline, pins and macro row. A difference is
# allowed by the key that the check prints for it, such as {PIN job_valid shapes}.
set footprint_reference handoff/release_1.2/cervera_me.lef
set footprint_macro_reference checks/release_1.2_macros.txt
set footprint_allowed_differences {}

# Derivative
set design_settings [file join [file dirname [info script]] settings_$top.tcl]
if {[file exists $design_settings]} {
    source $design_settings
}
