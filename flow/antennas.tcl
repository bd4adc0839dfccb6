source flow/common.tcl
source flow/sram_diodes.tcl

# The port budgets count from the mean clock arrival only once the tree is built.
set ::clock_tree_built 1
load_stage $::env(ANTENNA_STAGE)
source flow/wire_rc.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source flow/clock_rules.tcl
set clock_rules [clear_clock_rules]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ANTENNAS
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $reports/antennas.$round.rpt]} break
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    remove_fillers
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 30

    # Only the new diodes are legalized, so that no other cell moves for them.
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [dict exists $before [$inst getName]]} continue
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/antennas.drc.rpt -verbose 1
}

# SRAM INPUTS
set left [mend_sram_antennas antennas]
puts "SRAM inputs above the threshold after the repair: $left"

estimate_parasitics -placement
report_checks -scenes [get_scenes slow] -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $reports/antennas.setup.rpt
restore_clock_rules $clock_rules
save_stage route
