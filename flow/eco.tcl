source flow/common.tcl

# The port budgets count from the mean clock arrival only once the tree is built.
set ::clock_tree_built 1
load_stage route
source flow/wire_rc.tcl
set_dont_use $place_dont_use
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# PARASITICS
# The repair reads the parasitics of a sign-off run on this routed design, because the flow's own extraction
# read the slow corner's wires about 12% light. New wires get the fitted estimate.
set parasitics $::env(ECO_PARASITICS)
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    if {![file exists $parasitics/$file]} {
        error "no sign-off parasitics at $parasitics/$file"
    }
    read_spef -corner $corner $parasitics/$file
}
set channel [open $reports/eco.before.rpt w]
foreach corner {slow fast} {
    puts $channel [format "%-6s setup %8.3f ns   tns %10.3f ns   hold %8.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $channel

# Each cell's master and place before the repair, to find the nets whose pins change.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# CLOCK LEAVES
# A few registers in the far ends of the north strip hang on a tap 800 um away and see up to 173 ps of clock
# slew. Each net that clocks only registers and whose driver stands more than 700 um from them gets a
# buffer at the register nearest their centre. A clock net with more than 8 loads gets its loads split.
source flow/clock_trunk.tcl
set clock_reach [expr {700 * [$block getDbUnitsPerMicron]}]
set clock_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        lappend loads $iterm
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks [list $iterm {*}[iterm_centre $iterm]]
        }
    }
    if {$driver eq ""} continue
    if {[llength $loads] > 8} {
        set ::clock_splits 0
        while {[$block findInst clock_split_$::clock_splits] ne "NULL" || [$block findInst clock_split_eco_$::clock_splits] ne "NULL"} {
            incr ::clock_splits
        }
        lassign [iterm_centre $driver] x y
        set split [clock_buffer sg13g2_buf_8 clock_split_eco_$::clock_splits $x $y $net]
        foreach iterm [lrange $loads 7 end] {
            move_load $iterm [[$split findITerm X] getNet]
        }
        incr clock_buffers
        continue
    }
    if {[llength $sinks] == 0 || [llength $sinks] != [llength $loads]} continue
    lassign [cluster_centre $sinks] x y
    lassign [iterm_centre $driver] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $clock_reach} continue
    set nearest [lindex $sinks 0]
    foreach sink $sinks {
        if {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y) < abs([lindex $nearest 1] - $x) + abs([lindex $nearest 2] - $y)} {
            set nearest $sink
        }
    }
    set leaf [clock_buffer sg13g2_buf_4 clock_leaf_eco_$clock_buffers [lindex $nearest 1] [lindex $nearest 2] $net]
    foreach sink $sinks {
        move_load [lindex $sink 0] [[$leaf findITerm X] getNet]
    }
    incr clock_buffers
}
puts "eco: $clock_buffers clock buffers added"

# REPAIR
remove_fillers
set_routing_layers -signal $signal_layers -clock Metal2-Metal5
set_route_adjustments
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -max_passes 100 -skip_buffer_removal
source flow/fanout.tcl
puts "buffer chains: [remove_buffer_chains] buffers removed"
repair_timing -hold -hold_margin 0.05

# Cells that kept their master are locked while the new and resized ones are legalized, because every moved
# neighbour loses its wires too.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/eco.check_placement.rpt

# Nets of new, resized or moved cells lose their wires and are routed again.
set touched [dict create]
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

# ROUTE, ANTENNAS AND FILL
# Rerouted long nets can break the antenna rules again, so diodes and another route follow, three rounds at
# most. The diodes are placed inside an incremental global route, because the router refused guides that a
# plain repair had left congested (DRT-0352).
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/eco.drc.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $reports/eco.antennas.$round.rpt]} break
    remove_fillers
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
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
    detailed_route -output_drc $reports/eco.drc.rpt -verbose 1
}
check_antennas -report_file $reports/eco.antennas.rpt

save_stage eco
