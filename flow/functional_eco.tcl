source flow/common.tcl
source flow/netlist_dump.tcl

# The port budgets count from the mean clock arrival only once the tree is built.
set ::clock_tree_built 1
read_kit
read_db $::env(START_DB)
read_constraints func
source flow/wire_rc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_NAME)
source flow/clock_rules.tcl
set clock_rules [clear_clock_rules]
file mkdir $build/functional

# PATCH
# The patch comes from comparing this database's netlist with the new synthesized netlist by function, with
# registers, macro pins and ports matched by name.
dump_netlist $build/functional/released.txt
exec python3 flow/eco_patch.py --liberty [lindex $lib_files(slow) 0] --old $build/functional/released.txt \
    --new $::env(NEW_NETLIST_DUMP) --prefix $prefix --inserted scan_out* \
    --tcl $build/functional/patch.tcl --report $reports/functional.patch.rpt >@ stdout

set start [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set new_cells {}
set touched [dict create]

proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
    }
}

proc patch_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc eco_cell {name master} {
    global block new_cells
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name of $master"
    }
    lappend new_cells $inst
}

proc eco_connect {name pin net_name} {
    global block
    set net [patch_net $net_name]
    [[$block findInst $name] findITerm $pin] connect $net
    touch $net
}

proc eco_reconnect {name pin net_name} {
    global block
    set iterm [[$block findInst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [patch_net $net_name]
    $iterm connect $net
    touch $net
}

# A removed cell's nets lose their wires. A net left with only antenna diodes goes, and its diodes with it.
proc eco_remove {name} {
    global block touched
    set inst [$block findInst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        set others {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                lappend others $iterm
            }
        }
        if {[llength $others] == 0 && [llength [$net getBTerms]] == 0} {
            foreach iterm [$net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        } else {
            touch $net
        }
    }
}

remove_fillers
source $build/functional/patch.tcl
global_connect
puts "$prefix: [llength $new_cells] cells added"

# PLACEMENT
# Each new cell starts at the mean of the pins that it connects, found by repeated averaging since new cells
# also connect to each other, and is then legalized with every other cell locked.
set targets [dict create]
foreach inst $new_cells {
    dict set targets [$inst getName] {}
}
for {set pass 0} {$pass < 40} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [[$other_inst getMaster] getName] eq "sg13g2_antennanp"} continue
                set other_name [$other_inst getName]
                if {[dict exists $targets $other_name]} {
                    set point [dict get $targets $other_name]
                    if {$point eq {}} continue
                    lassign $point x y
                } else {
                    lassign [$other getAvgXY] found x y
                    if {!$found} {
                        set box [$other_inst getBBox]
                        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                    }
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set targets [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_cells {
    if {[dict get $targets [$inst getName]] eq {}} {
        error "[$inst getName] connects to nothing placed"
    }
}

# WINDOW
# A new cell that drives an old cell (the multiplexer in front of a register, say) stays at its target. The
# others keep their relative places but are moved together into the nearest window of rows with room for
# them, so that the patch's own nets stay short. Legalized one by one into the channel's gaps, a patch of
# 1,800 gates spread over 200 um, and its gates, each on tens of microns of wire, came out 7 ns short at the
# slow corner after repair.
set anchored [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[dict exists $start [[$load getInst] getName]] && ![$load isOutputSignal]} {
                dict set anchored [$inst getName] 1
            }
        }
    }
}
set clustered [dict create]
dict for {name point} $targets {
    if {![dict exists $anchored $name]} {
        dict set clustered $name $point
    }
}
set bin_size [expr {20 * $dbu}]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set columns [expr {([$core xMax] - $core_x) / $bin_size}]
set rows [expr {([$core yMax] - $core_y) / $bin_size}]
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set free($i,$j) 0.0
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set j [expr {([$box yMin] - $core_y) / $bin_size}]
    if {$j < 0 || $j >= $rows} continue
    for {set i [expr {max(0, ([$box xMin] - $core_x) / $bin_size)}]} {$i < $columns} {incr i} {
        set left [expr {$core_x + $i * $bin_size}]
        if {$left >= [$box xMax]} break
        set overlap [expr {min([$box xMax], $left + $bin_size) - max([$box xMin], $left)}]
        set free($i,$j) [expr {$free($i,$j) + double($overlap) * [$box dy]}]
    }
}
set new_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[dict exists $targets [$inst getName]]} {
        if {[dict exists $clustered [$inst getName]]} {
            set new_area [expr {$new_area + $area}]
        }
        continue
    }
    set box [$inst getBBox]
    set i [expr {(([$box xMin] + [$box xMax]) / 2 - $core_x) / $bin_size}]
    set j [expr {(([$box yMin] + [$box yMax]) / 2 - $core_y) / $bin_size}]
    if {[info exists free($i,$j)]} {
        set free($i,$j) [expr {$free($i,$j) - $area}]
    }
}

# Summed-area table of the free area, then the window of k by k bins whose free area takes the patch at 25%
# and whose centre lies nearest the patch's own centre, for the smallest k that has one within twice its size.
# At 60% the patch's global route overflowed by 15,519 in and around V1, and at 40% a window over the
# corner of u_asc0 left the global placer too little room (GPL-0301), so the window takes the patch at 25%.
for {set i 0} {$i <= $columns} {incr i} {
    set table($i,0) 0.0
}
for {set j 0} {$j <= $rows} {incr j} {
    set table(0,$j) 0.0
}
for {set i 1} {$i <= $columns} {incr i} {
    for {set j 1} {$j <= $rows} {incr j} {
        set table($i,$j) [expr {max(0.0, $free([expr {$i - 1}],[expr {$j - 1}])) + $table([expr {$i - 1}],$j)
            + $table($i,[expr {$j - 1}]) - $table([expr {$i - 1}],[expr {$j - 1}])}]
    }
}
set sum_x 0.0
set sum_y 0.0
dict for {name point} $clustered {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set centre_x [expr {$sum_x / max(1, [dict size $clustered])}]
set centre_y [expr {$sum_y / max(1, [dict size $clustered])}]
set window {}
for {set size 2} {$size <= 40 && $window eq {}} {incr size} {
    set best {}
    for {set i 0} {$i + $size <= $columns} {incr i} {
        for {set j 0} {$j + $size <= $rows} {incr j} {
            set room [expr {$table([expr {$i + $size}],[expr {$j + $size}]) - $table($i,[expr {$j + $size}])
                - $table([expr {$i + $size}],$j) + $table($i,$j)}]
            if {0.25 * $room < $new_area} continue
            set x [expr {$core_x + ($i + $size / 2.0) * $bin_size}]
            set y [expr {$core_y + ($j + $size / 2.0) * $bin_size}]
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $i $j]
            }
        }
    }
    if {$best ne {} && [lindex $best 0] <= 2 * $size * $bin_size} {
        set window [list $size {*}[lrange $best 1 2]]
    }
}
if {$window eq {}} {
    error "no window of rows near the patch takes [format %.0f [expr {$new_area / $dbu / $dbu}]] um2 of new cells"
}
lassign $window size window_i window_j
set window_x [expr {$core_x + $window_i * $bin_size}]
set window_y [expr {$core_y + $window_j * $bin_size}]
set window_span [expr {$size * $bin_size}]
puts [format "$prefix: [dict size $anchored] new cells at their targets, [dict size $clustered] in a window of %.0f um at (%.0f, %.0f) um, %.0f um from their centre" \
    [expr {$window_span / double($dbu)}] [expr {$window_x / double($dbu)}] [expr {$window_y / double($dbu)}] \
    [expr {(abs($window_x + $window_span / 2 - $centre_x) + abs($window_y + $window_span / 2 - $centre_y)) / double($dbu)}]]

# The clustered cells are then placed inside the window by the global placer, as members of a region of that
# window, with every old cell fixed, so that cells joined by nets stay close. Moved into the window at their
# relative places and legalized one by one, they were carried 90 um on average and the patch came out 5.9 ns
# short after repair, against 3.3 ns placed this way.
foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $clustered $name]} {
        set x [expr {$window_x + $window_span / 2}]
        set y [expr {$window_y + $window_span / 2}]
    } else {
        lassign [dict get $targets $name] x y
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}
set region [odb::dbRegion_create $block ${prefix}_window]
odb::dbBox_create $region $window_x $window_y [expr {$window_x + $window_span}] [expr {$window_y + $window_span}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region ${prefix}_window]
dict for {name point} $clustered {
    $group addInst [$block findInst $name]
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend locked $inst
    }
}
global_placement -skip_initial_place -density 0.7 -skip_io
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
dict for {name point} $clustered {
    $group removeInst [$block findInst $name]
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
check_placement -verbose -report_file_name $reports/functional.check_placement.rpt

# The patched netlist stands for the new synthesis in the equivalence check against the new RTL.
write_verilog $build/patch.v

set farthest 0.0
set moved 0
set removed 0
dict for {name place} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[list [$inst getLocation] [$inst getOrient]] ne $place} {
        incr moved
    }
}
set channel [open $reports/functional.placement.rpt w]
puts $channel [format "%d cells added, %d removed, %d moved; %d clustered in a window of %.0f um at (%.0f, %.0f) um" \
    [llength $new_cells] $removed $moved [dict size $clustered] [expr {$window_span / double($dbu)}] \
    [expr {$window_x / double($dbu)}] [expr {$window_y / double($dbu)}]]
close $channel
puts [format "$prefix: %d cells removed, %d moved" $removed $moved]

# REPAIR BEFORE ROUTING
# The copied gates come from synthesis without buffers, and a select or a sign bit there drives up to 60
# loads, so the patch is repaired on the placement estimate before it is routed. Repair sized up 721 cells of
# release 1.0, and legalizing them with their neighbours moved 2,560, beyond the ECO's budget, so those cells
# get their old size back and the timing ECO stage after routing sizes what it still needs. New cells and
# buffers are legalized, and every other cell stays locked.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
set_dont_use $place_dont_use
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 100 -skip_buffer_removal
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
        incr restored
    }
}
puts "$prefix: $restored cells of release 1.0 sized back after repair"
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/functional.check_placement.rpt
estimate_parasitics -placement
report_checks -scenes [get_scenes slow] -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $reports/functional.setup.rpt

set moved 0
set removed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    if {[list [$inst getLocation] [$inst getOrient]] ne [dict get $start $name]} {
        incr moved
    }
}
dict for {name place} $start {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set channel [open $reports/functional.placement.rpt a]
puts $channel [format "after repair: %d cells of release 1.0 moved, %d removed; worst setup %.3f ns on the placement estimate" \
    $moved $removed [worst_slack -max -corner slow]]
close $channel
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    } elseif {[list [$inst getLocation] [$inst getOrient]] ne [dict get $start [$inst getName]]
              || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}

# ROUTING
# The wires of every net whose pins changed are removed; every other net keeps its wires.
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "$prefix: [dict size $touched] nets to route again"

set_routing_layers -signal $signal_layers -clock Metal2-Metal5
set_route_adjustments
global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $reports/functional.congestion.rpt
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/functional.drc.rpt -verbose 1

restore_clock_rules $clock_rules
save_stage edit
