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
# A revision's own settings of this stage, if it has any.
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
    source $::env(ECO_SETTINGS)
}
source flow/clock_rules.tcl
set clock_rules [clear_clock_rules]
file mkdir $build/functional

# The release's own wires on Metal2 and Metal3, for the spread placement's wire limit (below).
if {[info exists ::env(ECO_WIRE_CAP)]} {
    write_def $build/functional/released.def
    set core [$block getCoreArea]
    exec python3 flow/wire_map.py --def $build/functional/released.def --origin [$core xMin] [$core yMin] \
        --bin [expr {20 * [$block getDefUnits]}] --layers Metal2 Metal3 --out $build/functional/wire_map.txt >@ stdout
    file delete $build/functional/released.def
}

# PATCH
# The patch comes from comparing this database's netlist with the new synthesized netlist by function, with
# registers, macro pins and ports matched by name.
dump_netlist $build/functional/released.txt
exec python3 flow/eco_patch.py --liberty [lindex $lib_files(slow) 0] --old $build/functional/released.txt \
    --new $::env(NEW_NETLIST_DUMP) --prefix $prefix --inserted scan_out* \
    --tcl $build/functional/patch.tcl --report $reports/functional.patch.rpt \
    --reuse [expr {[info exists ::env(ECO_REUSE)] ? $::env(ECO_REUSE) : "shallow"}] >@ stdout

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

# TAPS
# An old net that gains loads in the patch keeps its old loads, and a new buffer beside its driver takes the
# new ones. The patch's cells lie up to 720 um from the estimator, and without the taps its registers drove
# those wires themselves: repair then sized up 721 cells of release 1.0, and where they were sized back, a
# register drove 0.20 pF at 1.0 ns of slew. With a tap, an old driver sees one more input pin close by.
set tap_targets [dict create]
set tapped 0
set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
# A multiplexer in front of a register stays beside it, so its inputs need no tap.
set drives_old [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![dict exists $new_names [[$load getInst] getName]] && ![$load isOutputSignal]} {
                dict set drives_old [$inst getName] 1
            }
        }
    }
}
dict for {name net} [dict create {*}[lsort -stride 2 -index 0 $touched]] {
    set driver ""
    set new_loads {}
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[dict exists $new_names $inst_name] && ![dict exists $drives_old $inst_name]} {
            lappend new_loads $iterm
        }
    }
    if {$driver eq "" || [llength $new_loads] == 0} continue
    if {[dict exists $new_names [[$driver getInst] getName]]} continue
    set tap_name ${prefix}_tap_$tapped
    eco_cell $tap_name sg13g2_buf_2
    set tap [$block findInst $tap_name]
    [$tap findITerm A] connect $net
    set tap_net [odb::dbNet_create $block ${tap_name}_net]
    [$tap findITerm X] connect $tap_net
    touch $tap_net
    foreach iterm $new_loads {
        $iterm disconnect
        $iterm connect $tap_net
    }
    lassign [$driver getAvgXY] found x y
    if {!$found} {
        set box [[$driver getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    dict set tap_targets $tap_name [list $x $y]
    incr tapped
}
global_connect
puts "$prefix: $tapped old nets tapped by a buffer beside their driver"

# PLACEMENT
# Each new cell starts at the mean of the pins that it connects, found by repeated averaging since new cells
# also connect to each other, and is then legalized with every other cell locked.
set targets [dict create]
foreach inst $new_cells {
    dict set targets [$inst getName] {}
}
dict for {name point} $tap_targets {
    dict set targets $name $point
}
# A multiplexer in front of a register goes to the old pins that it drives. At the mean of all its pins, the
# window's side pulled it hundreds of microns from its register, and 285 old nets to it became long wires.
dict for {name flag} $drives_old {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[dict exists $new_names [[$load getInst] getName]] || [$load isOutputSignal]} continue
            lassign [$load getAvgXY] found x y
            if {$found} {
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
    }
    if {$count} {
        dict set tap_targets $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        dict set targets $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
}
for {set pass 0} {$pass < 40} {incr pass} {
    foreach inst $new_cells {
        if {[dict exists $tap_targets [$inst getName]]} continue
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
# them, so that the patch's own nets stay short. Legalized one by one into the channel's gaps, the first
# version of the patch spread over 200 um and came out 7 ns short at the slow corner after repair. The present
# patch, legalized that way on A, read -5.432 ns on the placement estimate and -9.539 ns on the global route,
# against -0.974 and -27.658 ns in A's window in V1, whose wires to the estimator go around the column.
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
dict for {name point} $tap_targets {
    dict set anchored $name 1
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
array set row_area [array get free]
array set pins {}
proc signal_pins {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}
# The patch may take this share of the window's free area.
set window_fill [expr {[info exists ::env(ECO_WINDOW_FILL)] ? $::env(ECO_WINDOW_FILL) : 0.25}]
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
        set pins($i,$j) [expr {([info exists pins($i,$j)] ? $pins($i,$j) : 0) + [signal_pins $master]}]
    }
}

# Summed-area table of the free area, then the window of k by k bins whose free area takes the patch at 25%
# and whose centre lies nearest the patch's own centre, for the smallest k that has one within twice its size.
# At 40% a window over the corner of u_asc0 left the global placer too little room (GPL-0301), and at 50% it
# diverged (GPL-0305); at 15% the window grew to 460 um and setup on the placement estimate fell to -4.426 ns
# against -1.831 at 25%. So the window takes the patch at 25%.
proc build_table {} {
    global columns rows free table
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
}

proc find_window {need side} {
    global columns rows table core_x core_y bin_size centre_x centre_y window_fill window_top skip_low skip_high
    for {set size 2} {$size <= 40} {incr size} {
        set best {}
        for {set i 0} {$i + $size <= $columns} {incr i} {
            for {set j 0} {$j + $size <= $rows} {incr j} {
                if {$core_y + ($j + $size) * $bin_size > $window_top} continue
                if {$core_y + ($j + $size) * $bin_size > $skip_low && $core_y + $j * $bin_size < $skip_high} continue
                if {$side eq "above" && $core_y + $j * $bin_size < $skip_high} continue
                if {$side eq "below" && $core_y + ($j + $size) * $bin_size > $skip_low} continue
                set room [expr {$table([expr {$i + $size}],[expr {$j + $size}]) - $table($i,[expr {$j + $size}])
                    - $table([expr {$i + $size}],$j) + $table($i,$j)}]
                if {$window_fill * $room < $need} continue
                set x [expr {$core_x + ($i + $size / 2.0) * $bin_size}]
                set y [expr {$core_y + ($j + $size / 2.0) * $bin_size}]
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $i $j]
                }
            }
        }
        if {$best ne {} && [lindex $best 0] <= 2 * $size * $bin_size} {
            return [list $size {*}[lrange $best 1 2]]
        }
    }
    return {}
}

# A revision may keep the window below a height (ECO_WINDOW_TOP, in microns). In revision B, V1 above the
# central channel also carries the 36 correlator nets that A's strip above u_asc0 carried, and with the window there
# B's global route overflowed by 6,447 over u_asc0, where B's own full route, without the patch, overflows by 0.
set window_top [expr {[info exists ::env(ECO_WINDOW_TOP)] ? round($::env(ECO_WINDOW_TOP) * $dbu) : [$core yMax]}]
# ECO_WINDOW_SKIP, two heights in microns, keeps every window clear of the rows between them.
set skip_low 0
set skip_high 0
if {[info exists ::env(ECO_WINDOW_SKIP)]} {
    lassign $::env(ECO_WINDOW_SKIP) skip_low skip_high
    set skip_low [expr {round($skip_low * $dbu)}]
    set skip_high [expr {round($skip_high * $dbu)}]
}
set sum_x 0.0
set sum_y 0.0
dict for {name point} $clustered {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set centre_x [expr {$sum_x / max(1, [dict size $clustered])}]
set centre_y [expr {$sum_y / max(1, [dict size $clustered])}]

# The patch may be shared among several windows, each found for its share with the windows before it taken
# out of the free area, so that the wires to the estimator leave it on more than one side. Tried once with two
# windows: the second fell on the estimator's own crowded rows, and setup on the placement estimate was
# -5.516 ns, so one window stays the default.
set window_count [expr {[info exists ::env(ECO_WINDOWS)] ? $::env(ECO_WINDOWS) : 1}]
# ECO_WINDOW_SIDES names for each window the side of the skipped rows that it must lie on (above or below).
set window_sides [expr {[info exists ::env(ECO_WINDOW_SIDES)] ? $::env(ECO_WINDOW_SIDES) : {}}]

# WINDOW GROUPS
# ECO_WINDOW_GROUPS gives each window a prefix of old cell names. A clustered cell joins the group of the old
# cells that it connects to, directly or through other new cells, so that the patch of one engine stays in one
# window. Shared among windows by distance instead, a patch split across two windows put its shifter's own nets
# between them (setup -23.871 ns on the global route's estimate).
set window_group [dict create]
set group_patterns [expr {[info exists ::env(ECO_WINDOW_GROUPS)] ? $::env(ECO_WINDOW_GROUPS) : {}}]
if {[llength $group_patterns]} {
    if {[llength $group_patterns] != $window_count} {
        error "ECO_WINDOW_GROUPS names [llength $group_patterns] groups for $window_count windows"
    }
    foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        set index 0
        foreach pattern $group_patterns {
            if {[string first $pattern $plain] == 0} {
                dict set window_group [$inst getName] $index
            }
            incr index
        }
    }
    for {set pass 0} {$pass < 100} {incr pass} {
        set changed 0
        foreach inst $new_cells {
            if {[dict exists $window_group [$inst getName]]} continue
            set votes [lrepeat $window_count 0]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 30} continue
                foreach other [$net getITerms] {
                    set other_name [[$other getInst] getName]
                    if {[dict exists $window_group $other_name]} {
                        set index [dict get $window_group $other_name]
                        lset votes $index [expr {[lindex $votes $index] + 1}]
                    }
                }
            }
            set best [lindex [lsort -integer -decreasing -indices $votes] 0]
            if {[lindex $votes $best] > 0} {
                dict set window_group [$inst getName] $best
                set changed 1
            }
        }
        if {!$changed} break
    }
}
proc group_of {name} {
    global window_group clustered
    if {[dict exists $window_group $name] && [dict exists $clustered $name]} {
        return [dict get $window_group $name]
    }
    return -1
}

# Three placements go without a window: centre packs the patch in a square around its targets' centre,
# targets legalizes each clustered cell from its own target without the global placer, and spread first
# shares the clustered cells out among the bins near their targets that have room (below).
set region_mode [expr {[info exists ::env(ECO_REGION)] ? $::env(ECO_REGION) : "window"}]
if {$region_mode in {centre targets spread}} {
    set window_count 0
}
set windows {}
build_table
for {set w 0} {$w < $window_count} {incr w} {
    set need [expr {$new_area / $window_count}]
    if {[llength $group_patterns]} {
        set need 0.0
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        dict for {name point} $clustered {
            if {[group_of $name] != $w} continue
            set master [[$block findInst $name] getMaster]
            set need [expr {$need + double([$master getWidth]) * [$master getHeight]}]
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
            incr count
        }
        if {$count == 0} {
            error "no clustered cell joins the group of window $w ([lindex $group_patterns $w])"
        }
        set centre_x [expr {$sum_x / $count}]
        set centre_y [expr {$sum_y / $count}]
        puts [format "$prefix: window group %d (%s) takes %d cells" $w [lindex $group_patterns $w] $count]
    }
    set window [find_window $need [lindex $window_sides $w]]
    if {$window eq {}} {
        error "no window of rows near the patch takes [format %.0f [expr {$need / $dbu / $dbu}]] um2 of new cells"
    }
    lassign $window size window_i window_j
    lappend windows [list [expr {$core_x + $window_i * $bin_size}] [expr {$core_y + $window_j * $bin_size}] \
        [expr {$size * $bin_size}]]
    for {set i $window_i} {$i < $window_i + $size} {incr i} {
        for {set j $window_j} {$j < $window_j + $size} {incr j} {
            set free($i,$j) 0.0
        }
    }
    build_table
}
lassign [lindex $windows 0] window_x window_y window_span
if {$region_mode in {centre targets spread}} {
    puts "$prefix: [dict size $anchored] new cells at their targets, [dict size $clustered] placed around theirs"
}
foreach window $windows {
    lassign $window x y span
    puts [format "$prefix: [dict size $anchored] new cells at their targets, [dict size $clustered] shared by %d windows; a window of %.0f um at (%.0f, %.0f) um, %.0f um from their centre" \
        $window_count [expr {$span / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {(abs($x + $span / 2 - $centre_x) + abs($y + $span / 2 - $centre_y)) / double($dbu)}]]
}

# The clustered cells are then placed inside the window by the global placer, as members of a region of that
# window, with every old cell fixed, so that cells joined by nets stay close. Moved into the window at their
# relative places and legalized one by one, they were carried 90 um on average and the patch came out 5.9 ns
# short after repair, against 3.3 ns placed this way.
foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $clustered $name] && [group_of $name] >= 0} {
        lassign [lindex $windows [group_of $name]] wx wy span
        set x [expr {$wx + $span / 2}]
        set y [expr {$wy + $span / 2}]
    } elseif {[dict exists $clustered $name] && [llength $windows]} {
        lassign [dict get $targets $name] tx ty
        set best {}
        foreach window $windows {
            lassign $window wx wy span
            set cx [expr {$wx + $span / 2}]
            set cy [expr {$wy + $span / 2}]
            set d [expr {abs($cx - $tx) + abs($cy - $ty)}]
            if {$best eq {} || $d < [lindex $best 0]} {
                set best [list $d $cx $cy]
            }
        }
        lassign $best d x y
    } else {
        lassign [dict get $targets $name] x y
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# SPREAD
# Legalized straight from their targets, A's clustered cells filled every gap around the estimator, and the
# detailed route stood at 6,775 violations after 6 iterations, 4,562 of them on Metal2 in that block. So each
# clustered cell, the nearest to the patch's centre first, takes the nearest 20 um bin whose cells stay within
# ECO_BIN_CAP of its row area with it, the taps and multiplexers counted, and is legalized from there.
# Shared out by area alone, the patch's small gates still raised 26 bins of A above 0.325 signal pins per um2,
# the densest bin of release 1.0, which routes clean, and up to 0.42, where the route stalled. So a bin also
# keeps its signal pins within ECO_PIN_CAP per um2 of its row area.
# With both limits, A's route still stalled in the estimator's block, where the release's own wires take
# 36 to 49% of the Metal2 and Metal3 tracks. Bins over 36% (the release's 80th percentile) held 72% of the
# violations. So a bin whose release wires take more than ECO_WIRE_CAP of those tracks takes no clustered cell.
if {$region_mode eq "spread"} {
    set bin_cap [expr {[info exists ::env(ECO_BIN_CAP)] ? $::env(ECO_BIN_CAP) : 0.92}]
    set pin_cap [expr {[info exists ::env(ECO_PIN_CAP)] ? $::env(ECO_PIN_CAP) : 1e9}]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            set room($i,$j) [expr {$free($i,$j) - (1.0 - $bin_cap) * $row_area($i,$j)}]
            set pin_room($i,$j) [expr {$pin_cap * $row_area($i,$j) / $dbu / $dbu
                - ([info exists pins($i,$j)] ? $pins($i,$j) : 0)}]
        }
    }
    if {[info exists ::env(ECO_WIRE_CAP)]} {
        set tech [ord::get_db_tech]
        set tracks 0.0
        foreach layer {Metal2 Metal3} {
            set tracks [expr {$tracks + 20.0 * 20.0 * $dbu / [[$tech findLayer $layer] getPitch]}]
        }
        set wired 0
        set channel [open $build/functional/wire_map.txt]
        while {[gets $channel line] >= 0} {
            lassign $line i j length
            if {[info exists room($i,$j)] && $length > $::env(ECO_WIRE_CAP) * $tracks} {
                set room($i,$j) 0.0
                incr wired
            }
        }
        close $channel
        puts [format "$prefix: %d bins closed to clustered cells, their release wires over %.0f%% of the Metal2 and Metal3 tracks" \
            $wired [expr {$::env(ECO_WIRE_CAP) * 100}]]
    }
    dict for {name flag} $anchored {
        lassign [dict get $targets $name] x y
        set i [expr {int(($x - $core_x) / $bin_size)}]
        set j [expr {int(($y - $core_y) / $bin_size)}]
        if {[info exists room($i,$j)]} {
            set master [[$block findInst $name] getMaster]
            set room($i,$j) [expr {$room($i,$j) - double([$master getWidth]) * [$master getHeight]}]
            set pin_room($i,$j) [expr {$pin_room($i,$j) - [signal_pins $master]}]
        }
    }
    set order {}
    dict for {name point} $clustered {
        lassign $point x y
        lappend order [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $name]
    }
    set farthest 0
    set reach [expr {max($columns, $rows)}]
    foreach entry [lsort -real -index 0 $order] {
        set inst [$block findInst [lindex $entry 1]]
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set cell_pins [signal_pins $master]
        lassign [dict get $targets [$inst getName]] x y
        set target_i [expr {int(($x - $core_x) / $bin_size)}]
        set target_j [expr {int(($y - $core_y) / $bin_size)}]
        set found {}
        for {set r 0} {$r < $reach && $found eq {}} {incr r} {
            for {set di -$r} {$di <= $r && $found eq {}} {incr di} {
                set dj [expr {$r - abs($di)}]
                foreach sj [lsort -unique -integer [list $dj [expr {-$dj}]]] {
                    set i [expr {$target_i + $di}]
                    set j [expr {$target_j + $sj}]
                    if {[info exists room($i,$j)] && $room($i,$j) >= $area && $pin_room($i,$j) >= $cell_pins} {
                        set found [list $i $j]
                        break
                    }
                }
            }
        }
        if {$found eq {}} {
            error "no bin has room for [$inst getName]"
        }
        lassign $found i j
        set room($i,$j) [expr {$room($i,$j) - $area}]
        set pin_room($i,$j) [expr {$pin_room($i,$j) - $cell_pins}]
        $inst setLocation [expr {round($core_x + ($i + 0.5) * $bin_size)}] [expr {round($core_y + ($j + 0.5) * $bin_size)}]
        set farthest [expr {max($farthest, abs($i - $target_i) + abs($j - $target_j))}]
    }
    puts [format "$prefix: clustered cells shared out among bins below %.0f%% of their row area and %.3f signal pins per um2, the farthest %d um from its target" \
        [expr {$bin_cap * 100}] $pin_cap [expr {$farthest * 20}]]
}
set region [odb::dbRegion_create $block ${prefix}_window]
if {$region_mode eq "bins"} {
    # The region is made of the bins nearest the patch's centre that are at least 60% free, taken in order of
    # distance until their free area holds the patch at the same share. Each clustered cell starts at the
    # centre of the chosen bin nearest its target. Tried once: the patch spread over 157 bins up to 744 um
    # away, its global route overflowed by only 118, but setup on the placement estimate was -6.289 ns.
    set bin_area [expr {double($bin_size) * $bin_size}]
    set bin_free [expr {[info exists ::env(ECO_BIN_FREE)] ? $::env(ECO_BIN_FREE) : 0.6}]
    set candidates {}
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            if {$free($i,$j) < $bin_free * $bin_area} continue
            set x [expr {$core_x + ($i + 0.5) * $bin_size}]
            set y [expr {$core_y + ($j + 0.5) * $bin_size}]
            lappend candidates [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $i $j]
        }
    }
    set room 0.0
    set chosen {}
    foreach candidate [lsort -real -index 0 $candidates] {
        if {$window_fill * $room >= $new_area} break
        lassign $candidate distance i j
        lappend chosen [list $j $i]
        set room [expr {$room + $free($i,$j)}]
    }
    set boxes 0
    set run {}
    foreach bin [lsort -integer -index 1 [lsort -integer -index 0 $chosen]] {
        lassign $bin j i
        if {$run ne {} && [lindex $run 0] == $j && [lindex $run 2] == $i - 1} {
            lset run 2 $i
            continue
        }
        if {$run ne {}} {
            lassign $run rj ri0 ri1
            odb::dbBox_create $region [expr {$core_x + $ri0 * $bin_size}] [expr {$core_y + $rj * $bin_size}] \
                [expr {$core_x + ($ri1 + 1) * $bin_size}] [expr {$core_y + ($rj + 1) * $bin_size}]
            incr boxes
        }
        set run [list $j $i $i]
    }
    lassign $run rj ri0 ri1
    odb::dbBox_create $region [expr {$core_x + $ri0 * $bin_size}] [expr {$core_y + $rj * $bin_size}] \
        [expr {$core_x + ($ri1 + 1) * $bin_size}] [expr {$core_y + ($rj + 1) * $bin_size}]
    incr boxes
    set farthest_bin [lindex [lsort -real -index 0 $candidates] [expr {[llength $chosen] - 1}] 0]
    puts [format "$prefix: region of %d bins in %d boxes, the farthest %.0f um from the patch's centre" \
        [llength $chosen] $boxes [expr {$farthest_bin / double($dbu)}]]
    dict for {name point} $clustered {
        lassign $point tx ty
        set best {}
        foreach bin $chosen {
            lassign $bin j i
            set x [expr {$core_x + ($i + 0.5) * $bin_size}]
            set y [expr {$core_y + ($j + 0.5) * $bin_size}]
            set d [expr {abs($x - $tx) + abs($y - $ty)}]
            if {$best eq {} || $d < [lindex $best 0]} {
                set best [list $d $x $y]
            }
        }
        [$block findInst $name] setLocation [expr {round([lindex $best 1])}] [expr {round([lindex $best 2])}]
    }
} elseif {$region_mode eq "centre"} {
    # On B the global placer reads no fixed cell inside a region (GPL-0017 gave a fixed area of 0 in the
    # windows, which lie mostly over macros), so it packs the patch at its density in a square around the
    # targets' centre, and the legalization then puts each cell into the nearest gap of the rows around it.
    # On A the same square read 83,526 um2 of fixed area in 33,867 and the placer diverged (GPL-0305).
    set gpl_density [expr {[info exists ::env(ECO_GPL_DENSITY)] ? $::env(ECO_GPL_DENSITY) : 0.35}]
    set half [expr {round(sqrt($new_area / $gpl_density) / 2)}]
    set x1 [expr {max([$core xMin], round($centre_x) - $half)}]
    set y1 [expr {max([$core yMin], round($centre_y) - $half)}]
    set x2 [expr {min([$core xMax], round($centre_x) + $half)}]
    set y2 [expr {min([$core yMax], round($centre_y) + $half)}]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    puts [format "$prefix: region of %.0f by %.0f um around (%.0f, %.0f) um" [expr {($x2 - $x1) / double($dbu)}] \
        [expr {($y2 - $y1) / double($dbu)}] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
} elseif {[llength $group_patterns] == 0} {
    foreach window $windows {
        lassign $window x y span
        odb::dbBox_create $region $x $y [expr {$x + $span}] [expr {$y + $span}]
    }
}
# With window groups each window is a region of its own, and the cells of no group stay in the first.
set regions {}
set groups {}
if {[llength $group_patterns]} {
    odb::dbRegion_destroy $region
    set w 0
    foreach window $windows {
        lassign $window x y span
        set region [odb::dbRegion_create $block ${prefix}_window_$w]
        odb::dbBox_create $region $x $y [expr {$x + $span}] [expr {$y + $span}]
        $region setRegionType INCLUSIVE
        lappend regions $region
        lappend groups [odb::dbGroup_create $region ${prefix}_window_$w]
        incr w
    }
} elseif {$region_mode in {targets spread}} {
    odb::dbRegion_destroy $region
} else {
    $region setRegionType INCLUSIVE
    lappend regions $region
    lappend groups [odb::dbGroup_create $region ${prefix}_window]
}
if {[llength $groups]} {
    dict for {name point} $clustered {
        [lindex $groups [expr {max(0, [group_of $name])}]] addInst [$block findInst $name]
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend locked $inst
    }
}
# The taps and multiplexers stay fixed at their targets through the global placement, which otherwise spread
# them out of the estimator's crowded rows (taps a median 160 um from their drivers, multiplexers 94 um from
# their registers), and are legalized after it.
set anchored_fixed {}
dict for {name flag} $anchored {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    lappend anchored_fixed $inst
}
# The placer's target density sets how tightly the patch packs inside the window. At 0.7 it filled the part
# of the window beside the central channel, and the global route overflowed by 13,156 there with the flow's reserves; at
# 0.5 by 3,510 and at 0.4 by 3,001. With the ECO's reserves below, 0.5, 0.4, 0.35 and 0.3 overflowed by 142,
# 82, 50 and 78, and setup on the placement estimate was -1.831, -1.385, -0.729 and -1.114 ns.
if {$region_mode ni {targets spread}} {
    global_placement -skip_initial_place -density [expr {[info exists ::env(ECO_GPL_DENSITY)] ? $::env(ECO_GPL_DENSITY) : 0.35}] -skip_io
}
foreach inst $anchored_fixed {
    $inst setPlacementStatus PLACED
}
if {[llength $groups]} {
    dict for {name point} $clustered {
        [lindex $groups [expr {max(0, [group_of $name])}]] removeInst [$block findInst $name]
    }
}
foreach group $groups region $regions {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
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
if {[llength $windows]} {
    puts $channel [format "%d cells added, %d removed, %d moved; %d clustered in a window of %.0f um at (%.0f, %.0f) um" \
        [llength $new_cells] $removed $moved [dict size $clustered] [expr {$window_span / double($dbu)}] \
        [expr {$window_x / double($dbu)}] [expr {$window_y / double($dbu)}]]
} else {
    puts $channel [format "%d cells added, %d removed, %d moved; %d placed around their targets without a window" \
        [llength $new_cells] $removed $moved [dict size $clustered]]
}
close $channel
puts [format "$prefix: %d cells removed, %d moved" $removed $moved]

# REPAIR BEFORE ROUTING
# The copied gates come from synthesis without buffers, and a select or a sign bit there drives up to 60
# loads, so the patch is repaired on the placement estimate before it is routed. Without the taps above,
# repair sized up 721 cells of release 1.0, and legalizing them with their neighbours moved 2,560, beyond the
# ECO's budget. Cells of release 1.0 that repair still sizes get their old size back, and the timing ECO stage
# after routing sizes what it still needs. Held with dont_touch instead, they stopped repair_design with
# RSZ-3006 (no buffer may go in front of a dont_touch load). New cells and buffers are legalized, and every
# other cell stays locked.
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

save_stage edit_placed

# ROUTING
# Every signal net is routed again. Routed for the touched nets only, the global router read the 606,894
# shapes of the kept wires as blockages of their whole gcells, which left Metal2 157,686 of its 368,843
# tracks before the layer adjustments were taken off again (81,760), and the 2,365 nets of the patch
# overflowed by 11,613 to 13,380 over three sizes of the window, in gcells of no capacity at all. The full
# route, as the global route stage runs it, sees the true demand of every net.
# The clock nets keep their wires, unless the patch touched them. Their kept wires block whole gcells in V1
# beside the window (A's route overflowed by 43 at the east edge of u_corr1_0), but routed again with the rest
# they were sent around the crowded column too: sign-off read 5.762 ns of insertion and 3.786 ns of skew on
# A's ECO database, against the limits of 3.0 and 0.6 ns.
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
puts "$prefix: [dict size $touched] nets touched by the patch"
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "$prefix: wires of $cleared nets removed, the untouched clock nets' kept"

# The patch adds about 420 mm of wire, most of it between the estimator, in the crowded west part of the
# central channel, and the window in V1. With the flow's reserves (Metal2 0.45, Metal3 0.35, Metal4 and Metal5
# 0.15) that route overflowed by 3,001 to 13,156 over the placements tried, most of it on Metal2 and Metal4
# in gcells beside the window; with these, the same placements overflowed by 142 and 82. The detailed route
# then has the tracks that the reserves held back.
set_routing_layers -signal $signal_layers -clock Metal2-Metal5
set eco_route_adjustments [expr {[info exists ::env(ECO_ROUTE_ADJUST)] ? $::env(ECO_ROUTE_ADJUST)
    : {Metal2 0.25 Metal3 0.2 Metal4 0.05 Metal5 0.05}}]
foreach {layer adjustment} $eco_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
tee -file $reports/functional.groute.log "global_route -allow_congestion -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/functional.congestion.rpt"

# Detailed routing over a large overflow does not converge. The patch's best placements left 50 to 82 of
# overflow after 30 rounds, all in a few gcells at the window's corner beside u_corr1_0 and u_asc0, which the detailed
# router has room to mend; so the stage goes on at up to 100 and stops above it. The detailed route's own
# violations are then what counts, and sign-off's DRC.
set channel [open $reports/functional.groute.log]
set overflow ""
foreach line [split [read $channel] \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
        set overflow $total
    }
}
close $channel
if {$overflow eq ""} {
    error "no congestion total in $reports/functional.groute.log"
}
if {$overflow > 100} {
    error "the global route of the patch overflows by $overflow, see $reports/functional.groute.log"
}
puts "$prefix: global route overflow $overflow"

# REPAIR ON THE GLOBAL ROUTE
# A revision may repair the patch once more on the global route's parasitics (ECO_ROUTE_REPAIR), ahead of the
# detailed route. On A the placement estimate read -0.974 ns and the first extraction -17.233 ns, and the
# timing ECO's repair of that moved 3,063 cells, whose detailed route then started from 155,463 violations.
# New and resized cells are legalized here with the unchanged cells locked, and routed again in the
# incremental global route, so that the detailed route runs once on the repaired netlist.
if {[info exists ::env(ECO_ROUTE_REPAIR)] && $::env(ECO_ROUTE_REPAIR)} {
    estimate_parasitics -global_routing
    set route_setup [worst_slack -max -corner slow]
    set route_tns [total_negative_slack -max -corner slow]
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes 100 -skip_buffer_removal
    # Cells within 5 um of a resized cell of release 1.0 stay free as well, since five resized registers of
    # the estimator found no place among locked neighbours (DPL-0036). Free around every new buffer too, the
    # legalization moved 1,800 cells of release 1.0.
    set reach [expr {5 * $dbu}]
    set near_bin [expr {20 * $dbu}]
    set zones [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name] || [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        set box [$inst getBBox]
        for {set i [expr {([$box xMin] - $reach) / $near_bin}]} {$i <= ([$box xMax] + $reach) / $near_bin} {incr i} {
            for {set j [expr {([$box yMin] - $reach) / $near_bin}]} {$j <= ([$box yMax] + $reach) / $near_bin} {incr j} {
                dict lappend zones $i,$j [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
            }
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
            || [$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        set near 0
        set keys {}
        foreach x [list [$box xMin] [$box xMax]] {
            foreach y [list [$box yMin] [$box yMax]] {
                lappend keys [expr {$x / $near_bin}],[expr {$y / $near_bin}]
            }
        }
        foreach key [lsort -unique $keys] {
            if {$near || ![dict exists $zones $key]} continue
            foreach zone [dict get $zones $key] {
                lassign $zone x1 y1 x2 y2
                if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                    set near 1
                    break
                }
            }
        }
        if {!$near} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # The repaired netlist is routed globally again in full. The incremental route of the repair's nets and
    # of the cells that legalization moved raised the demand from 422,791 to 530,678 gcell tracks, with 1,565
    # of overflow.
    pin_access
    tee -file $reports/functional.groute_repair.log "global_route -allow_congestion -congestion_iterations 50 -verbose"
    set channel [open $reports/functional.groute_repair.log]
    set overflow ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
            set overflow $total
        }
    }
    close $channel
    if {$overflow eq "" || $overflow > 100} {
        error "the global route after repair overflows by '$overflow', see $reports/functional.groute_repair.log"
    }
    check_placement -verbose -report_file_name $reports/functional.check_placement.rpt
    estimate_parasitics -global_routing
    report_checks -scenes [get_scenes slow] -path_delay max -group_path_count 5 -fields {slew cap fanout} \
        -digits 3 > $reports/functional.groute_setup.rpt
    set moved 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} continue
        if {[list [$inst getLocation] [$inst getOrient]] ne [dict get $start $name]} {
            incr moved
        }
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    set channel [open $reports/functional.placement.rpt a]
    puts $channel [format "on the global route: setup %.3f ns (tns %.3f) before repair, %.3f ns (tns %.3f) after; %d cells of release 1.0 resized, %d moved" \
        $route_setup $route_tns [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] $resized $moved]
    close $channel
    puts "$prefix: [exec tail -1 $reports/functional.placement.rpt]"
}

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/functional.drc.rpt -drc_report_iter_step 5 -verbose 1

restore_clock_rules $clock_rules
save_stage edit
