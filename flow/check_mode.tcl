source flow/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
load_stage $stage $mode
source flow/wire_rc.tcl
estimate_parasitics -placement

check_constraints $reports/$stage.$mode.check_setup.rpt

set channel [open $reports/$stage.$mode.slack.rpt w]
foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set tns [total_negative_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts $channel [format "%-6s setup %8.3f ns   tns %10.3f ns   hold %8.3f ns" $corner $setup $tns $hold]
}
close $channel
report_checks -scenes [get_scenes slow] -path_delay max -group_path_count 5 -format end > $reports/$stage.$mode.setup.rpt
report_checks -scenes [get_scenes fast] -path_delay min -group_path_count 5 -format end > $reports/$stage.$mode.hold.rpt
