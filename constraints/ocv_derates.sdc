# On-chip variation derates, sourced by cervera_me.sdc

# Cells and nets
# The aged view already scales every cell delay by 1.04, so at SS_aged the
# early cell derate is 0.95 / 1.04. Early delays then equal stock SS with 5%
# OCV, and the aged view never makes a check looser than stock.
set aging 1.04
if {$::SIGNOFF_CORNER eq "SS_aged"} {
    set cell_early [expr {0.95 / $aging}]
} else {
    set cell_early 0.95
}
set cell_late 1.05
set_timing_derate -early -cell_delay $cell_early
set_timing_derate -late -cell_delay $cell_late
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Macros
# The window banks and the block queue have typical views only, so they get
# 10% more on both sides than the cells.
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
    set macro_cells [get_lib_cells -quiet */$macro]
    if {[llength $macro_cells] == 0} {
        error "ocv_derates.sdc: no Liberty cell $macro"
    }
    set_timing_derate -early -cell_delay [expr {$cell_early * 0.90}] $macro_cells
    set_timing_derate -late -cell_delay [expr {$cell_late * 1.10}] $macro_cells
}
