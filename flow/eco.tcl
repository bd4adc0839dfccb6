source flow/common.tcl
source flow/sram_diodes.tcl

# The port budgets count from the mean clock arrival only once the tree is built.
set ::clock_tree_built 1
# ECO_RESUME names a round's routed checkpoint (eco/round1.routed.odb) of a run that ended before the round's
# extraction. The run goes on from there with the round's antenna repair, since a functional ECO's first
# round takes over three hours to that point.
set resume [info exists ::env(ECO_RESUME)]
if {$resume} {
    read_kit
    read_db $::env(ECO_RESUME)
    read_constraints func
} else {
    load_stage route
}
source flow/wire_rc.tcl
set_dont_use $place_dont_use
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/eco

source flow/clock_rules.tcl
set clock_rules [clear_clock_rules]

source flow/clock_trunk.tcl
source flow/fanout.tcl

# STATE
proc violations {check} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set text [sta::redirect_string_end]
    return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

# The timer counts antenna diodes as fanout and sign-off does not, so a driver counts here only if it has
# more than 8 loads besides its diodes.
proc fanout_violations {} {
    sta::redirect_string_begin
    report_check_types -max_fanout -violators
    set text [sta::redirect_string_end]
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+\d+\s+\d+.*\(VIOLATED\)} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "fanout report names $name, which is not a pin"
        }
        set loads 0
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} {
                incr loads
            }
        }
        if {$loads > 8} {
            incr count
        }
    }
    return $count
}

proc eco_state {} {
    set state [dict create]
    foreach corner {slow fast} {
        dict set state setup_$corner [worst_slack -max -corner $corner]
        dict set state tns_$corner [total_negative_slack -max -corner $corner]
        dict set state hold_$corner [worst_slack -min -corner $corner]
    }
    dict set state slew [violations -max_slew]
    dict set state capacitance [violations -max_capacitance]
    dict set state fanout [fanout_violations]
    return $state
}

proc write_state {channel label state} {
    puts $channel [format "%-8s setup slow %7.3f  tns slow %9.3f  setup fast %7.3f  hold slow %7.3f  hold fast %7.3f  slew %d  capacitance %d  fanout %d" \
        $label [dict get $state setup_slow] [dict get $state tns_slow] [dict get $state setup_fast] \
        [dict get $state hold_slow] [dict get $state hold_fast] [dict get $state slew] \
        [dict get $state capacitance] [dict get $state fanout]]
}

proc is_clean {state} {
    global eco_hold_margin
    expr {[dict get $state setup_slow] >= 0 && [dict get $state setup_fast] >= 0
        && [dict get $state hold_slow] >= $eco_hold_margin / 2 && [dict get $state hold_fast] >= $eco_hold_margin / 2
        && [dict get $state slew] == 0 && [dict get $state capacitance] == 0 && [dict get $state fanout] == 0}
}

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# CLOCK LEAVES
# A clock net that clocks only registers, from a driver more than 700 um away, gets a buffer at the register
# nearest their centre once a register's clock slew passes 0.15 ns at the slow corner, about 0.13 ns at the
# typical corner where the limit of 0.15 ns holds. A clock net with more than 8 loads has its loads split.
proc clock_leaves {} {
    global block dbu
    set reach [expr {700 * $dbu}]
    set added 0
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
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
            lappend loads $iterm
            if {[[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks [list $iterm {*}[iterm_centre $iterm]]
            }
        }
        if {$driver eq ""} continue
        if {[llength $loads] > 8} {
            set ::clock_splits 0
            while {[$block findInst clock_split_$::clock_splits] ne "NULL"} {
                incr ::clock_splits
            }
            incr added [split_fanout [list $net] 8 sg13g2_buf_8]
            continue
        }
        if {[llength $sinks] == 0 || [llength $sinks] != [llength $loads]} continue
        lassign [cluster_centre $sinks] x y
        lassign [iterm_centre $driver] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
        set slew 0
        foreach sink $sinks {
            set slew [expr {max($slew, [get_property [sta_pin [lindex $sink 0]] slew_max])}]
        }
        if {$slew <= 0.15} continue
        set nearest [lindex $sinks 0]
        foreach sink $sinks {
            if {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y) < abs([lindex $nearest 1] - $x) + abs([lindex $nearest 2] - $y)} {
                set nearest $sink
            }
        }
        set index 0
        while {[$block findInst clock_leaf_eco_$index] ne "NULL"} {
            incr index
        }
        set leaf [clock_buffer sg13g2_buf_4 clock_leaf_eco_$index [lindex $nearest 1] [lindex $nearest 2] $net]
        foreach sink $sinks {
            move_load [lindex $sink 0] [[$leaf findITerm X] getNet]
        }
        incr added
    }
    return $added
}

# RELEASE CELLS
# On a functional ECO's database (RELEASE_DB names the release that it started from) the release's cells
# count against the ECO's goal of moved cells, so they never make room for a change.
set release_cells [dict create]
if {[info exists ::env(RELEASE_DB)]} {
    set release [odb::dbDatabase_create]
    odb::read_db $release $::env(RELEASE_DB)
    foreach inst [[[$release getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        dict set release_cells [$inst getName] [$master getName]
    }
    odb::dbDatabase_destroy $release
    puts "release cells: [dict size $release_cells] from $::env(RELEASE_DB)"

    # The functional ECO's edit stage routes with smaller reserves than the flow's, so its routed database
    # is routed again with the same ones.
    set route_adjustments [expr {[info exists ::env(ECO_ROUTE_ADJUST)] ? $::env(ECO_ROUTE_ADJUST)
        : {Metal2 0.25 Metal3 0.2 Metal4 0.05 Metal5 0.05}}]
}

# A release cell that repair sized up keeps its new size only where it fits between its row neighbours of the
# round's start, and gets its release size back otherwise.
proc row_gaps {before} {
    global block
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    set gaps [dict create]
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        for {set index 0} {$index < [llength $cells]} {incr index} {
            set left [expr {$index > 0 ? [lindex $cells $index-1 1] : -1}]
            set right [expr {$index + 1 < [llength $cells] ? [lindex $cells $index+1 0] : -1}]
            dict set gaps [lindex $cells $index 2] [list $left $right]
        }
    }
    return $gaps
}

proc restore_release_sizes {before} {
    global block release_cells
    set gaps [row_gaps $before]
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $release_cells $name] || ![dict exists $before $name]} continue
        set old [lindex [dict get $before $name] 0]
        if {$old eq [[$inst getMaster] getName]} continue
        lassign [dict get $gaps $name] left right
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        if {$left >= 0 && $right >= 0 && $right - $left >= $width} continue
        if {$left < 0 && $right >= 0 && $right - [$box xMin] >= $width} continue
        if {$right < 0} continue
        $inst swapMaster [[ord::get_db] findMaster $old]
        incr restored
    }
    return $restored
}

# LEGALIZATION
# Unchanged cells are locked while the new and resized ones are legalized, except within a few microns of a
# changed cell, because a resized cell among locked neighbours was otherwise carried hundreds of microns off.
proc legalize_changes {before reach} {
    global block dbu release_cells
    set margin [expr {round($reach * $dbu)}]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            set box [$inst getBBox]
            lappend changed [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before [$inst getName]]} continue
        if {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
        if {[dict exists $release_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
            continue
        }
        set box [$inst getBBox]
        set near 0
        foreach zone $changed {
            lassign $zone x1 y1 x2 y2
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                set near 1
                break
            }
        }
        if {!$near} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set placed [cell_places]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
        if {[regexp {^clock_} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
        }
    }

    set farthest 0
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name]} continue
        lassign [lindex [dict get $placed $name] 1] x y
        lassign [$inst getLocation] new_x new_y
        set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
        if {$distance > 0} {
            incr moved
            set farthest [expr {max($farthest, $distance)}]
        }
    }
    return [list [llength $changed] $moved $farthest]
}

# DIODES
# The timer counts antenna diodes as loads, and repair_design then splits nets whose other loads are within the
# fanout limit. The first ECO put a size-1 buffer on a rotator register with 5 loads and 4 diodes, which cost
# 0.66 ns. So the diodes leave their nets while the repair runs, and each returns to the net of the input pin
# nearest to it. Pin positions are compared, not cell origins, since an SRAM's origin lies hundreds of microns
# from the pin that its diode protects.
proc detach_diodes {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
        set diode [$inst findITerm A]
        set net [$diode getNet]
        if {$net eq "NULL"} continue
        lassign [$diode getAvgXY] found x y
        set nearest ""
        set distance ""
        foreach iterm [$net getITerms] {
            if {$iterm eq $diode || ![$iterm isInputSignal]
                    || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            set here [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$distance eq "" || $here < $distance} {
                set distance $here
                set nearest [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
        }
        lappend detached [list [$inst getName] [$net getName] $nearest]
        $diode disconnect
    }
    return $detached
}

proc attach_diodes {detached} {
    set block [ord::get_db_block]
    foreach entry $detached {
        lassign $entry name net_name nearest
        set net NULL
        if {$nearest ne ""} {
            set inst [$block findInst [lindex $nearest 0]]
            if {$inst ne "NULL"} {
                set net [[$inst findITerm [lindex $nearest 1]] getNet]
            }
        }
        if {$net eq "NULL"} {
            set net [$block findNet $net_name]
        }
        if {$net eq "NULL"} {
            error "antenna diode $name has lost its net $net_name"
        }
        [[$block findInst $name] findITerm A] connect $net
    }
}

# DIODE NET WIRES
# The global router deletes the detailed wire of every net that a pin leaves or joins inside the incremental
# route, even when the diode returns to the same net. In the first round on the release database 122 diode nets
# lost their wires this way, beside the 143 nets that the round touched. So the diode nets' wires are held off
# their nets through the repair, and each goes back unless the round touched the net or changed its pins.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc hold_diode_wires {} {
    set held [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [dict exists $held [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        dict set held [$net getName] [list $wire [net_pins $net]]
        $wire detach
    }
    return $held
}

proc return_diode_wires {held touched} {
    set block [ord::get_db_block]
    set returned 0
    dict for {name entry} $held {
        lassign $entry wire pins
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] ne "NULL"} {
            odb::dbWire_destroy $wire
            continue
        }
        $wire attach $net
        if {[dict exists $touched $name] || [net_pins $net] ne $pins} {
            odb::dbWire_destroy $wire
        } else {
            incr returned
        }
    }
    return $returned
}

# ELECTRICAL MISSES
# repair_design leaves a few misses of 1 to 3% on the extracted wires (two SRAM address pins and one 310 fF
# net of the fourth pass, in every round), so each driver still over a slew or capacitance limit is sized up
# within its own kind, or gets a size-8 buffer beside it where its kind has no larger size.
proc mend_electrical {round} {
    global dbu
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "electrical report names $name, which is not a pin"
        }
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name $driver] $driver
        }
    }
    set index 0
    dict for {name driver} $drivers {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match RM_* $master]} continue
        set larger ""
        if {[regexp {^(sg13g2_.*_)(\d+)$} $master -> kind size]} {
            foreach candidate {2 4 8 16} {
                if {$candidate > $size && [llength [get_lib_cells -quiet */$kind$candidate]] > 0} {
                    set larger $kind$candidate
                    break
                }
            }
        }
        if {$larger ne ""} {
            replace_cell $cell $larger
            puts "eco round $round: [get_full_name $cell] sized from $master to $larger"
        } else {
            set inst [sta::sta_to_db_inst $cell]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $driver] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name eco_drive_${round}_$index -net_name eco_drive_${round}_${index}_net
            puts "eco round $round: buffer eco_drive_${round}_$index put after [get_full_name $cell]"
            incr index
        }
    }
}

# The estimator loses track of the nets that the clock leaves, the diodes and the sizing change outside the
# resizer's own repair (EST-0104), so the estimate is made again and the round's extraction read over it.
proc reload_parasitics {round} {
    global build extraction_scale
    estimate_parasitics -placement
    set previous $build/eco/round[expr {$round - 1}]
    dict for {corner scale} $extraction_scale {
        read_spef -corner $corner $previous.$corner.spef
    }
}

# REPAIR ROUND
# Every edit, the clock buffers included, is made inside the incremental global route, and every net whose
# pins changed or moved loses its wires before the route ends. The diode nets keep theirs unless touched.
proc repair_round {round} {
    global block reports eco_slew_margin eco_cap_margin eco_setup_margin eco_hold_margin signal_layers
    set before [cell_places]
    remove_fillers
    set_routing_layers -signal $signal_layers -clock Metal2-Metal5
    set_route_adjustments
    global_route -start_incremental
    set held [hold_diode_wires]

    puts "eco round $round: [clock_leaves] clock buffers added"
    set detached [detach_diodes]
    reload_parasitics $round
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    attach_diodes $detached
    reload_parasitics $round
    mend_electrical $round
    reload_parasitics $round
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes 100 -skip_buffer_removal
    puts "eco round $round: [remove_buffer_chains] chained buffers removed"
    repair_timing -hold -hold_margin $eco_hold_margin
    if {[dict size $::release_cells] > 0} {
        puts "eco round $round: [restore_release_sizes $before] release cells sized back for want of room"
    }

    lassign [legalize_changes $before 5.0] changed moved farthest
    puts [format "eco round %d: %d cells new or resized, %d cells moved, farthest %.1f um" $round $changed $moved $farthest]
    check_placement -verbose -report_file_name $reports/eco.check_placement.rpt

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
    puts "eco round $round: [dict size $touched] nets to route again"
    global_route -end_incremental -allow_congestion
    puts "eco round $round: [return_diode_wires $held $touched] of [dict size $held] diode nets keep their wires"
    global_connect

    # A functional ECO's first round changes too many nets for the incremental route. On B it rerouted 1,536
    # nets among the kept wires, which the global router reads as blockages of their whole gcells; it ended
    # congested, and the detailed route stood at 11,355 violations after four iterations, 7,731 of them
    # shorts on Metal4 that no iteration removed. So every signal wire goes, as in the edit stage, whose
    # full route of the same database ended clean, and the clock nets keep theirs.
    if {[dict size $::release_cells] > 0 && $round == 1} {
        set cleared 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
        puts "eco round $round: wires of $cleared signal nets removed for a full route"
        pin_access
        global_route -allow_congestion -congestion_iterations 50 -verbose
    }

    filler_placement $::fill_cells
    global_connect
    detailed_route -output_drc $reports/eco.drc.rpt -verbose 1
    write_checkpoint $round
    mend_antennas $round
}

proc write_checkpoint {round} {
    global build clock_rules
    restore_clock_rules $clock_rules
    write_db $build/eco/round$round.routed.odb
    set clock_rules [clear_clock_rules]
}

# Rerouted long nets can break the antenna rules again, so diodes and another route follow, three rounds at
# most. The diodes are placed inside an incremental global route, because the router refused guides that a
# plain repair had left congested (DRT-0352).
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
proc mend_antennas {round} {
    global block reports fill_cells
    for {set antenna_round 1} {$antenna_round <= 3} {incr antenna_round} {
        if {![check_antennas -report_file $reports/eco.antennas.$round.$antenna_round.rpt]} break
        set placed [cell_places]
        remove_fillers
        global_route -start_incremental
        repair_antennas sg13g2_antennanp -ratio_margin 30
        detailed_placement
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [dict exists $placed [$inst getName]]} continue
            set net [[$inst findITerm A] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -allow_congestion
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $reports/eco.drc.rpt -verbose 1
        write_checkpoint $round
    }
    puts "eco round $round: SRAM inputs above the threshold after the repair: [mend_sram_antennas eco.$round]"
    write_checkpoint $round
}

# ROUNDS
# Each round starts from an extraction of the routed database as sign-off makes it, so the repair sees
# sign-off's slack. The placement estimate is made first and then overwritten by the extraction, so that a
# net which the repair creates or changes gets the estimate. Without it the new nets had no wire at all,
# and the first round's hold buffers, clock leaves and slew repair all came out short once routed.
if {$resume} {
    set channel [open $reports/eco.rounds.rpt a]
    puts $channel "resumed from $::env(ECO_RESUME)"
    set state {}
} else {
    set channel [open $reports/eco.rounds.rpt w]
    estimate_parasitics -placement
    extract_routed $build/eco/round0.spef
    set state [eco_state]
    write_state $channel before $state
    flush $channel
    report_checks -scenes [get_scenes slow] -path_delay max -group_path_count 5 -fields {slew cap fanout} \
        -digits 3 > $reports/eco.before.setup.rpt
    report_checks -scenes [get_scenes fast] -path_delay min -group_path_count 5 -fields {slew cap} \
        -digits 3 > $reports/eco.before.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco.before.electrical.rpt
}

# A round's incremental route can take back part of its own hold repair. In one build the second round left
# beat_data[18] into u_asc0 at -0.007 ns fast, after +0.008 ns in the first, so one more round follows
# while hold alone is short.
proc hold_alone_short {state} {
    global eco_hold_margin
    expr {[dict get $state setup_slow] >= 0 && [dict get $state setup_fast] >= 0
        && [dict get $state slew] == 0 && [dict get $state capacitance] == 0 && [dict get $state fanout] == 0
        && min([dict get $state hold_slow], [dict get $state hold_fast]) < $eco_hold_margin / 2}
}
set round_limit $eco_rounds
for {set round 1} {$round <= $round_limit && (($resume && $round == 1) || ![is_clean $state])} {incr round} {
    if {$resume && $round == 1} {
        set_routing_layers -signal $signal_layers -clock Metal2-Metal5
        set_route_adjustments
        mend_antennas 1
    } else {
        repair_round $round
    }
    estimate_parasitics -placement
    extract_routed $build/eco/round$round.spef
    set state [eco_state]
    write_state $channel "round $round" $state
    flush $channel
    restore_clock_rules $clock_rules
    write_db $build/eco/round$round.odb
    set clock_rules [clear_clock_rules]
    if {$round == $eco_rounds && [hold_alone_short $state]} {
        set round_limit [expr {$eco_rounds + 1}]
    }
}
close $channel

# REPORTS
report_checks -scenes [get_scenes slow] -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $reports/eco.setup.rpt
report_checks -scenes [get_scenes fast] -path_delay min -group_path_count 5 -fields {slew cap} \
    -digits 3 > $reports/eco.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco.electrical.rpt
check_antennas -report_file $reports/eco.antennas.rpt

restore_clock_rules $clock_rules
save_stage eco
