# The role comes from the sign-off session, one corner at a time. The flow has no such variable and takes the slow grade.
set grade_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]
set grade_aging [expr {$grade_role eq "slow" ? 1.06 : 1.0}]

# ON-CHIP VARIATION AND AGING
# At the slow corner the 6% end-of-life derate multiplies the 5% late OCV. The fast corner is timed fresh.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late [expr {1.05 * $grade_aging}] -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TYPICAL-ONLY MACROS
# The SRAM views exist at the typical corner only. Their 10% stands in for OCV and corner spread, and ages like any cell.
foreach master {fakeram7_64x256 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late [expr {1.10 * $grade_aging}] -cell_delay [get_lib_cells */$master]
}

# TRANSITION LIMITS
set_max_transition 100 [current_design]
set_max_transition 60 -clock_path [all_clocks]

# CLOCK TRUNK LAYERS
set ::grade_clock_layers {M6 M7}
