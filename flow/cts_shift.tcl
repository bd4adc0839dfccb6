source flow/common.tcl
set ::clock_tree_built 1
load_stage cts_func scan_shift
source flow/wire_rc.tcl
set_dont_use $place_dont_use
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN SHIFT HOLD
repair_timing -hold -hold_margin 0.05
detailed_placement
global_connect
estimate_parasitics -placement
set shift_slack {}
foreach corner {slow fast} {
    lappend shift_slack $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
}
report_checks -scenes [get_scenes fast] -path_delay min -group_path_count 5 -format end > $reports/cts.scan_shift.hold.rpt

# FUNCTIONAL MODE
# The shift constraints add no exception, so reading the functional ones over them gives the functional
# mode exactly. Setup repair here keeps the hold buffers just placed.
read_constraints func
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_passes 200 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
detailed_placement
global_connect
check_placement -verbose -report_file_name $reports/cts.check_placement.rpt
estimate_parasitics -placement

# REPORTS
set strip_bottom [expr {round(($core_margin_y + $array_top) * $dbu)}]
set strip_buffers 0
set clock_buffers 0
foreach inst [$block getInsts] {
    if {![regexp {^(clock_|clkbuf|clkload|delaybuf)} [$inst getName]]} continue
    incr clock_buffers
    if {[lindex [$inst getLocation] 1] >= $strip_bottom} {
        incr strip_buffers
    }
}
set channel [open $reports/cts.func.slack.rpt w]
foreach corner {slow fast} {
    puts $channel [format "func        %-6s setup %8.3f ns   tns %10.3f ns   hold %8.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
foreach {corner setup hold} $shift_slack {
    puts $channel [format "scan_shift  %-6s setup %8.3f ns   hold %8.3f ns" $corner $setup $hold]
}
puts $channel "clock buffers: $clock_buffers, in the north strip: $strip_buffers"
close $channel
report_clock_skew -setup -digits 3 > $reports/cts.skew.rpt
report_clock_skew -hold -digits 3 >> $reports/cts.skew.rpt
report_checks -scenes [get_scenes slow] -path_delay max -group_path_count 5 -format end > $reports/cts.func.setup.rpt
report_checks -scenes [get_scenes fast] -path_delay min -group_path_count 5 -format end > $reports/cts.func.hold.rpt
report_cell_usage -verbose -file $reports/cts.cells.rpt

save_stage cts
file delete $build/cts_func.odb
