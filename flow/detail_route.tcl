source flow/common.tcl
source flow/sram_diodes.tcl

# The port budgets count from the mean clock arrival only once the tree is built.
set ::clock_tree_built 1
load_stage groute
source flow/wire_rc.tcl
set_propagated_clock [all_clocks]

# Detailed routing over an overflow does not converge, so the last total of the global route's report must be 0.
set channel [open $reports/groute.log]
set overflow ""
foreach line [split [read $channel] \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
        set overflow $total
    }
}
close $channel
if {$overflow eq ""} {
    error "no congestion total in $reports/groute.log"
}
if {$overflow > 0} {
    error "the global route overflows by $overflow, see $reports/groute.log"
}
puts "global route overflow: $overflow"

# FILL
# Plain fill only. Decap cells placed here break the Metal1 spacing rule M1.b next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/route.check_placement.rpt

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock Metal2-Metal5
detailed_route -output_drc $reports/route.drc.rpt \
    -drc_report_iter_step 5 -verbose 1

# ANTENNAS
# Each round of diodes needs another detailed route, so the rounds stop at three. The fill makes room for the
# diodes and is placed again after them.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $reports/route.antennas.$round.rpt]} break
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/route.drc.rpt -verbose 1
}

# SRAM INPUTS
set left [mend_sram_antennas route]
puts "SRAM inputs above the threshold after the repair: $left"
check_antennas -report_file $reports/route.antennas.rpt

save_stage route
