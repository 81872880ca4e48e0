# Placement: port buffers, timing-driven global placement, repair and
# legalization

set stage_input build/pnr/6_pdn.odb
source [file join [file dirname [info script]] common.tcl]

buffer_ports
global_placement -timing_driven -virtual_cts -density $placement_density

estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
improve_placement
check_placement

write_db $pnr_dir/7_place.odb
write_def $pnr_dir/7_place.def
