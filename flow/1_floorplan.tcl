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
if {[info exists layout_growth]} {
    set core_area [expr {($cell_area * (1 + $layout_growth) + $macro_area) / $target_utilization}]
} else {
    set core_area [expr {($placed_cells * (1 + $repair_allowance) + $macro_area) / $target_utilization}]
}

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
if {[info exists layout_growth]} {
    puts "floorplan: layout growth [format %4.1f%% [expr {100 * $layout_growth}]]   [format %9.1f [expr {$cell_area * $layout_growth}]] um2, scan swap included"
} else {
    puts "floorplan: repair allowance [format %4.1f%% [expr {100 * $repair_allowance}]] [format %9.1f [expr {$placed_cells * $repair_allowance}]] um2"
}
puts "floorplan: macros                  [format %9.1f $macro_area] um2"
puts "floorplan: core at [format %.0f%% [expr {100 * $target_utilization}]]              [format %9.1f $core_area] um2"
puts "floorplan: measured core [format %.3f $measured_width] x [format %.3f $measured_height] um"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"

# The macro rows must fit: per window four pairs of banks around a channel,
# and the queue where it stands beside a window
set bank [$db findMaster $bank_master]
set bank_width [expr {[$bank getWidth] / 1000.0}]
set bank_height [expr {[$bank getHeight] / 1000.0}]
set window_width [expr {8 * $bank_width + 4 * $channel_width}]
set queue [$db findMaster $queue_master]
set queue_width [expr {[$queue getWidth] / 1000.0}]
set queue_height [expr {[$queue getHeight] / 1000.0}]
set row_width(north) 0.0
set row_width(south) 0.0
foreach {window place} $window_rows {
    lassign $place edge strip
    set row_width($strip) [expr {$row_width($strip) + $window_width}]
    set window_strip($window) $strip
}
if {$queue_beside_window ne ""} {
    set strip $window_strip($queue_beside_window)
    set row_width($strip) [expr {$row_width($strip) + $queue_gap + $queue_width}]
}
foreach strip {north south} {
    if {$row_width($strip) == 0} {
        continue
    }
    puts "floorplan: $strip macro row [format %.2f $row_width($strip)] um in a core [format %.2f $core_width] um wide"
    if {$row_width($strip) > $core_width} {
        error "floorplan: the $strip macro row ([format %.2f $row_width($strip)] um) does not fit the core width"
    }
}

# Columns: the queue under a north window row, and a north row over a south
# one where the two overlap
set strip_height(north) [expr {$north_strip_rows * $row_height}]
set strip_height(south) [expr {$south_strip_rows * $row_height}]
set column_height [expr {$queue_height + $bank_height + $strip_height(north)}]
puts "floorplan: queue under the north row [format %.2f $column_height] um, [format %.2f [expr {$core_height - $column_height}]] um between"
if {$column_height > $core_height} {
    error "floorplan: queue, window row and north strip ([format %.2f $column_height] um) do not fit the core height"
}
if {$row_width(north) > 0 && $row_width(south) > 0 && $row_width(north) + $row_width(south) > $core_width} {
    set column_height [expr {$strip_height(north) + 2 * $bank_height + $strip_height(south)}]
    puts "floorplan: north row over the south row [format %.2f $column_height] um, [format %.2f [expr {$core_height - $column_height}]] um between"
    if {$column_height > $core_height} {
        error "floorplan: the two window rows and their strips ([format %.2f $column_height] um) do not fit the core height"
    }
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
