# Floorplan: outline from the synthesized area, rows and tracks

set previous_stage synth
source [file join [file dirname [info script]] common.tcl]

# Measured area
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
array set twin_of $scan_twins
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[info exists twin_of($name)]} {
        set twin [$db findMaster $twin_of($name)]
        set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
    }
}
set placed_cells [expr {$cell_area + $scan_growth}]
set core_area [expr {($placed_cells * (1 + $repair_allowance) + $macro_area) / $target_utilization}]

# Outline, 3:2, in whole sites and rows
# The outline was frozen with the RTL, so the measured figure is only
# printed beside it.
foreach lib [$db getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} {
        break
    }
}
set site_width [expr {[$site_master getWidth] / 1000.0}]
set row_height [expr {[$site_master getHeight] / 1000.0}]
set measured_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set measured_height [expr {ceil($measured_width / $aspect_ratio / $row_height) * $row_height}]
lassign $frozen_core core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "floorplan: synthesized cells       [format %9.1f $cell_area] um2"
puts "floorplan: scan swap growth        [format %9.1f $scan_growth] um2"
puts "floorplan: repair allowance [format %4.1f%% [expr {100 * $repair_allowance}]] [format %9.1f [expr {$placed_cells * $repair_allowance}]] um2"
puts "floorplan: macros                  [format %9.1f $macro_area] um2"
puts "floorplan: core at [format %.0f%% [expr {100 * $target_utilization}]]              [format %9.1f $core_area] um2"
puts "floorplan: measured core [format %.3f $measured_width] x [format %.3f $measured_height] um"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"

# The window row must fit: per window four pairs of banks around a channel
set bank [$db findMaster $bank_master]
set bank_width [expr {[$bank getWidth] / 1000.0}]
set bank_height [expr {[$bank getHeight] / 1000.0}]
set window_width [expr {8 * $bank_width + 4 * $channel_width}]
puts "floorplan: window row [format %.2f [expr {2 * $window_width}]] um in a core [format %.2f $core_width] um wide"
if {2 * $window_width > $core_width} {
    error "floorplan: the two windows ([format %.2f [expr {2 * $window_width}]] um) do not fit the core width"
}
set queue [$db findMaster $queue_master]
set column_height [expr {[$queue getHeight] / 1000.0 + $bank_height + $north_strip_rows * $row_height}]
if {$column_height > $core_height} {
    error "floorplan: queue, window row and north strip ([format %.2f $column_height] um) do not fit the core height"
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set tech [$db getTech]
foreach {layer offsets} $moved_tracks {
    odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
    make_tracks $layer {*}$offsets
}
set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $pnr_dir/1_floorplan.odb
