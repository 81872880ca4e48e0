# Power grid: rails on M1 and M2, M5 straps over cells and macros, the M8/M9
# mesh on top; M6 and M7 carry only the vias of the stack

set previous_stage 5_taps
source [file join [file dirname [info script]] common.tcl]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M8 $m8_strap M9 $m9_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack from M5 up to M8 lands on M6 and M7 pads as tall as the M8 strap
# unless its rows are bounded, and the kit allows M6 no more than 0.64 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch -max_rows $m5_m8_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Macros: their M4 supply pins meet the M5 straps that cross them
define_pdn_grid -name macros -macro -cells [list $bank_master $queue_master] -voltage_domains CORE
# Denser M5 over the macros, clear of the banks' pin edges
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_m5_strap width] \
    -spacing [dict get $macro_m5_strap spacing] -pitch [dict get $macro_m5_strap pitch] \
    -offset [dict get $macro_m5_strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch -max_rows $m5_m8_max_rows

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $pnr_dir/6_pdn.odb
