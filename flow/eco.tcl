source flow/common.tcl

# The port budgets count from the mean clock arrival only once the tree is built.
set ::clock_tree_built 1
load_stage route
source flow/wire_rc.tcl
set_dont_use $place_dont_use
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# PARASITICS
# The slow corner's wires read about 12% light with the platform's one process corner. The setup margin
# below covers that. The timer takes extracted parasitics only from a SPEF.
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $build/logs/extract.log \
    flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
    read_spef -corner $corner $build/route.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Each cell's master and place before the repair, to find the nets whose pins change.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
# The router's detours left long nets on size-1 drivers in the correlator and the reset tree. They are
# buffered and resized on the extracted wires, then setup and hold are repaired.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.3 -max_passes 200 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose -report_file_name $reports/eco.check_placement.rpt

# Nets of new, resized or moved cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion
global_connect

# ROUTE AND FILL
detailed_route -output_drc $reports/eco.drc.rpt -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas -report_file $reports/eco.antennas.rpt

save_stage eco
