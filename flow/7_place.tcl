# Placement: port buffers, timing-driven global placement, repair and
# legalization

set previous_stage 6_pdn
source [file join [file dirname [info script]] common.tcl]

buffer_ports
global_placement -timing_driven -virtual_cts -density $placement_density

estimate_parasitics -placement
repair_design
# Repair keeps each cell's threshold flavour: swaps to SLVT took its share to
# 28% in one run for no gain in slack, so upsizing and buffering do the work.
repair_timing -setup -skip_vt_swap

detailed_placement
improve_placement
check_placement

write_db $pnr_dir/7_place.odb
write_def $pnr_dir/7_place.def
