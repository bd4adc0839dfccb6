source flow/common.tcl
source flow/sram_diodes.tcl

# The port budgets count from the mean clock arrival only once the tree is built.
set ::clock_tree_built 1
load_stage cts
source flow/wire_rc.tcl
set_dont_use $place_dont_use
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Clock nets stay off Metal1, whose resistance is the highest and whose tracks the cells' pins take.
set_routing_layers -signal $signal_layers -clock Metal2-Metal5
set_route_adjustments
pin_access
tee -file $reports/groute.log "global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $reports/groute.congestion.rpt"

# TIMING REPAIR
# Global-route parasitics replace the placement estimate here. New and resized cells are legalized and
# their nets routed again incrementally. Slew keeps a margin of 20% and capacitance 15%, because detailed
# routing lengthened a read register's net from under the limit to 396 fF and two SRAM address nets from
# under the limit to 0.610 ns.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -max_passes 100
source flow/fanout.tcl
puts "buffer chains: [remove_buffer_chains] buffers removed"
puts "fanout: [split_fanout_nets 8 sg13g2_buf_4] splits"
global_route -start_incremental
detailed_placement
tee -append -file $reports/groute.log {global_route -end_incremental -allow_congestion -verbose}

# ANTENNAS
# Diodes are placed on long nets now, since each later round of repair costs another detailed route.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30

# Diodes are loads too, so nets that they took past the fanout limit are split again.
global_route -start_incremental
puts "fanout after antennas: [split_fanout_nets 8 sg13g2_buf_4] splits"
detailed_placement
tee -append -file $reports/groute.log {global_route -end_incremental -allow_congestion -verbose}

# SECOND REPAIR
# The diodes, the jumpers and the splits move wires after the first repair. A correlator gate was left
# driving 0.27 pF at 3.4 ns of slew, so slew, capacitance and setup are repaired once more.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 15
repair_timing -setup -setup_margin 0.05 -max_passes 50
puts "buffer chains: [remove_buffer_chains] buffers removed"
global_route -start_incremental
detailed_placement
tee -append -file $reports/groute.log {global_route -end_incremental -allow_congestion -verbose}

# HOLD
# Hold is repaired last, once the splits and their legalization have moved cells. A margin of 0.05 ns here
# left a self-test data input of u_asc0 0.038 ns short at sign-off's fast corner, so the margin is 0.12 ns.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.12
global_route -start_incremental

# SRAM INPUT DIODES
# Every macro input gets a diode in the first row in front of its pin, except the tied ones, whose tie cell's
# drain (0.30 or 0.39 um2) protects them from Metal1 up. The diodes come after the repairs, so that no buffer
# stands between a diode and its pin.
set diodes [place_sram_diodes [sram_untied_inputs] 0]
puts "SRAM input diodes: [llength $diodes]"
tee -append -file $reports/groute.log {global_route -end_incremental -allow_congestion -verbose}
check_placement -verbose -report_file_name $reports/groute.check_placement.rpt
global_connect

# REPORTS
estimate_parasitics -global_routing
set channel [open $reports/groute.slack.rpt w]
foreach corner {slow fast} {
    puts $channel [format "%-6s setup %8.3f ns   tns %10.3f ns   hold %8.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $channel
report_checks -scenes [get_scenes slow] -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $reports/groute.setup.rpt
report_checks -scenes [get_scenes fast] -path_delay min -group_path_count 5 -digits 3 > $reports/groute.hold.rpt
check_antennas -report_file $reports/groute.antennas.rpt
report_cell_usage -verbose -file $reports/groute.cells.rpt

save_stage groute

# PICTURE
foreach control {Nets/Power Nets/Ground} {
    gui::set_display_controls $control visible false
}
save_image -width 1600 -display_option {{Heat Maps/Routing Congestion} true} $reports/groute_congestion.png
