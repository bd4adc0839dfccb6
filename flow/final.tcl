source flow/common.tcl

# The port budgets count from the mean clock arrival only once the tree is built.
set ::clock_tree_built 1
load_stage $::env(FINAL_STAGE)
source flow/wire_rc.tcl
set_propagated_clock [all_clocks]
global_connect

# VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v

# REPORTS
extract_routed $build/final.spef
set channel [open $reports/final.slack.rpt w]
foreach corner {slow fast} {
    puts $channel [format "%-6s setup %8.3f ns   tns %10.3f ns   hold %8.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $channel
report_checks -scenes [get_scenes slow] -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $reports/final.setup.rpt
report_checks -scenes [get_scenes fast] -path_delay min -group_path_count 5 -digits 3 > $reports/final.hold.rpt
report_design_area > $reports/final.area.rpt

# PICTURE
foreach control {Nets/Power Nets/Ground} {
    gui::set_display_controls $control visible false
}
save_image -width 600 $reports/final.png
