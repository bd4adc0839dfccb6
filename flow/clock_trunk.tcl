# CHANNEL GRAPH
# Trunks run only along the channels, as straight runs between these points (core coordinates, um).
set v1_x [expr {($corr_width + $asc_x) / 2}]
set v2_x [expr {($asc_x + $bank_width + $desc_x) / 2}]
set spine_y [expr {($bank_height + $north_y) / 2}]
set ch1_y [expr {($corr_height + $corr0_1_y) / 2}]
set ch3_y [expr {($corr1_1_y + $corr_height + $corr1_2_y) / 2}]
set channel_end 15.0
set channel_top [expr {$array_top - $channel_end}]

set trunk_points [dict create \
    root [list $v2_x $channel_end] \
    centre_east [list $v2_x $spine_y] \
    v2_top [list $v2_x $channel_top] \
    east_end [list [expr {$core_width - $channel_end}] $spine_y] \
    centre_west [list $v1_x $spine_y] \
    west_end [list $channel_end $spine_y] \
    v1_ch1 [list $v1_x $ch1_y] \
    v1_bottom [list $v1_x $channel_end] \
    ch1_end [list $channel_end $ch1_y] \
    v1_ch3 [list $v1_x $ch3_y] \
    ch3_end [list $channel_end $ch3_y] \
    v1_top [list $v1_x $channel_top]]
set trunk_runs {
    root centre_east
    centre_east v2_top
    centre_east east_end
    centre_east centre_west
    centre_west west_end
    centre_west v1_ch1
    v1_ch1 v1_bottom
    v1_ch1 ch1_end
    centre_west v1_ch3
    v1_ch3 ch3_end
    v1_ch3 v1_top
}

set trunk_scale [[ord::get_db_block] getDbUnitsPerMicron]
dict for {name point} $trunk_points {
    lassign $point x y
    dict set trunk_points $name [list [expr {round(($core_margin_x + $x) * $trunk_scale)}] \
        [expr {round(($core_margin_y + $y) * $trunk_scale)}]]
}

# Each run is listed from the end nearer the clock pin, so its first point is the parent of its second.
proc trunk_ancestors {name} {
    global trunk_runs
    set found [list $name]
    while {$name ne "root"} {
        foreach {parent child} $trunk_runs {
            if {$child eq $name} {
                set name $parent
                break
            }
        }
        set found [linsert $found 0 $name]
    }
    return $found
}

# The last branch point of the graph that all the runs lie beyond.
proc common_branch {runs} {
    global trunk_runs
    set common ""
    foreach run $runs {
        set line [trunk_ancestors [lindex $trunk_runs $run]]
        if {$common eq ""} {
            set common $line
            continue
        }
        set shared {}
        foreach a $common b $line {
            if {$a ne $b} break
            lappend shared $a
        }
        set common $shared
    }
    return [lindex $common end]
}

# The run nearest to a point, as {run x y distance} with the foot point on that run. A point in the north
# strip looks only at the tops of V1 and V2, because a foot point across a macro left a strip register with
# 2.5 mm of clock wire round the macro and 609 ps of clock slew.
proc nearest_run {x y} {
    global trunk_points trunk_runs strip_bottom
    set best {}
    set index 0
    foreach {from to} $trunk_runs {
        if {$y >= $strip_bottom && $to ni {v1_top v2_top}} {
            incr index 2
            continue
        }
        lassign [dict get $trunk_points $from] x1 y1
        lassign [dict get $trunk_points $to] x2 y2
        set foot_x [expr {min(max($x, min($x1, $x2)), max($x1, $x2))}]
        set foot_y [expr {min(max($y, min($y1, $y2)), max($y1, $y2))}]
        set distance [expr {abs($x - $foot_x) + abs($y - $foot_y)}]
        if {$best eq "" || $distance < [lindex $best 3]} {
            set best [list $index $foot_x $foot_y $distance]
        }
        incr index 2
    }
    return $best
}

proc point_path {from to} {
    global trunk_runs
    if {$from eq $to} {
        return [list $from]
    }
    set visited [list $from]
    set paths [list [list $from]]
    while {[llength $paths]} {
        set path [lindex $paths 0]
        set paths [lrange $paths 1 end]
        set last [lindex $path end]
        foreach {a b} $trunk_runs {
            if {$a eq $last} {
                set next $b
            } elseif {$b eq $last} {
                set next $a
            } else {
                continue
            }
            if {$next in $visited} continue
            if {$next eq $to} {
                return [concat $path [list $to]]
            }
            lappend visited $next
            lappend paths [concat $path [list $next]]
        }
    }
    error "no trunk path from $from to $to"
}

proc polyline_length {points} {
    set length 0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        incr length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    return $length
}

# Route between two foot points along the graph, as a list of {x y}.
proc trunk_route {from to} {
    global trunk_points trunk_runs
    lassign $from from_run from_x from_y
    lassign $to to_run to_x to_y
    if {$from_run == $to_run} {
        return [list [list $from_x $from_y] [list $to_x $to_y]]
    }
    set best {}
    foreach exit [lrange $trunk_runs $from_run [expr {$from_run + 1}]] {
        foreach entry [lrange $trunk_runs $to_run [expr {$to_run + 1}]] {
            set route [list [list $from_x $from_y]]
            foreach name [point_path $exit $entry] {
                lappend route [dict get $trunk_points $name]
            }
            lappend route [list $to_x $to_y]
            if {$best eq "" || [polyline_length $route] < [polyline_length $best]} {
                set best $route
            }
        }
    }
    return $best
}

# Points every step along a polyline, from its start, each as {x y arc}.
proc points_along {route step} {
    set found {}
    set arc 0
    set next 0
    foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
        lassign $a x1 y1
        lassign $b x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        while {$next <= $arc + $length} {
            set along [expr {$next - $arc}]
            if {$x1 == $x2} {
                set point [list $x1 [expr {$y1 + ($y2 > $y1 ? $along : -$along)}]]
            } else {
                set point [list [expr {$x1 + ($x2 > $x1 ? $along : -$along)}] $y1]
            }
            lappend found [list {*}$point $next]
            incr next $step
        }
        incr arc $length
    }
    return $found
}

# NETLIST EDITS
proc clock_buffer {master name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    if {$input ne ""} {
        [$inst findITerm A] connect $input
    }
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $inst
}

proc move_load {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

proc iterm_centre {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A trunk starts with a buffer at its source and repeats every step along the graph to each load's foot
# point. Each load is a list {iterm x y}. Returns the net that drives each load, in the same order.
proc build_trunk {name source_net source_x source_y loads step master} {
    set source_foot [nearest_run $source_x $source_y]
    set buffers [dict create]
    set drivers {}
    foreach load $loads {
        lassign $load iterm x y
        set foot [nearest_run $x $y]
        set route [concat [list [list $source_x $source_y]] [trunk_route $source_foot $foot]]
        set parent ""
        foreach point [points_along $route $step] {
            lassign $point px py
            set key "$px,$py"
            if {![dict exists $buffers $key]} {
                dict set buffers $key [list $px $py $parent]
            }
            set parent $key
        }
        lappend drivers $parent
    }

    # Buffers are created in route order, so that a parent always exists before its children.
    set nets [dict create "" $source_net]
    set count 0
    dict for {key buffer} $buffers {
        lassign $buffer x y parent
        set inst [clock_buffer $master ${name}_$count $x $y [dict get $nets $parent]]
        dict set nets $key [[$inst findITerm X] getNet]
        incr count
    }
    set result {}
    foreach driver $drivers {
        lappend result [dict get $nets $driver]
    }
    return $result
}

# A trunk net over the fanout limit keeps its trunk buffers and passes its other loads, in order of x, to
# extra buffers beside its driver. Past limit - 1 such buffers the buffers themselves are split again, so
# that every load of the net sits the same number of levels down. One pass left a correlator trunk buffer
# with 8 splits and its next trunk buffer, 9 loads.
proc split_fanout {nets limit master} {
    set splits 0

    # Nets are taken in order of their names. A sort of the object handles themselves depends on where the
    # objects lie in memory, which changes from run to run and gave the split buffers other numbers.
    set by_name [dict create]
    foreach net $nets {
        dict set by_name [$net getName] $net
    }
    foreach name [lsort [dict keys $by_name]] {
        set net [dict get $by_name $name]
        set loads {}
        set trunk 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[string match clock_trunk_* [[$iterm getInst] getName]]} {
                incr trunk
            } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                lappend loads $iterm
            }
        }
        lassign [$driver getLocation] x y
        set loads [lsort -command compare_x $loads]
        while {[llength $loads] + $trunk > $limit && [llength $loads] > 1} {
            set level {}
            for {set first 0} {$first < [llength $loads]} {incr first $limit} {
                set split [clock_buffer $master clock_split_$::clock_splits $x $y $net]
                incr ::clock_splits
                foreach iterm [lrange $loads $first [expr {$first + $limit - 1}]] {
                    move_load $iterm [[$split findITerm X] getNet]
                }
                lappend level [$split findITerm A]
                incr splits
            }
            set loads $level
        }
    }
    return $splits
}

proc compare_x {a b} {
    return [expr {[lindex [iterm_centre $a] 0] - [lindex [iterm_centre $b] 0]}]
}

# SINK CLUSTERS
# Sinks are grouped by the run that they are nearest to, then halved along the longer side until a group
# holds at most limit sinks and spans at most span in each direction. Each sink is {iterm x y}.
proc split_cluster {sinks limit span} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $limit && $width <= $span && $height <= $span} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_cluster [lrange $sorted $half end] $limit $span]]
}

proc cluster_sinks {sinks limit span} {
    set by_run [dict create]
    foreach sink $sinks {
        lassign $sink iterm x y
        dict lappend by_run [lindex [nearest_run $x $y] 0] $sink
    }
    set clusters {}
    dict for {run members} $by_run {
        lappend clusters {*}[split_cluster $members $limit $span]
    }
    return $clusters
}

proc cluster_centre {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# BALANCE
proc sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no timing pin $name"
    }
    return $pin
}

# Earliest and latest late arrival over a group's sink pins.
proc arrival_window {pins} {
    set low ""
    set high ""
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$low eq "" || $arrival < $low} {
            set low $arrival
        }
        if {$high eq "" || $arrival > $high} {
            set high $arrival
        }
    }
    return [list $low $high]
}

# A pad is a buffer put ahead of the input pin, at its cell.
proc pad_input {iterm master} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set pad [clock_buffer $master clock_pad_$::clock_pads [expr {$x + [[$inst getMaster] getWidth] / 2}] $y [$iterm getNet]]
    incr ::clock_pads
    move_load $iterm [[$pad findITerm X] getNet]
}

proc clock_output {inst} {
    foreach name {X GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && $iterm ne ""} {
            return $iterm
        }
    }
    error "[$inst getName] has no clock output"
}

# The delay still wanted below an input pin is the least that any tap below it wants.
proc wanted_below {iterm} {
    global tap_wanted wanted_cache
    if {[dict exists $tap_wanted $iterm]} {
        return [dict get $tap_wanted $iterm]
    }
    if {[dict exists $wanted_cache $iterm]} {
        return [dict get $wanted_cache $iterm]
    }
    set least ""
    foreach load [[[clock_output [$iterm getInst]] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set wanted [wanted_below $load]
        if {$least eq "" || $wanted < $least} {
            set least $wanted
        }
    }
    dict set wanted_cache $iterm $least
    return $least
}

# Pads go as far up the tree as every tap below agrees, so that one pad serves many taps. A shared pin takes
# only whole pads, and a tap takes one more pad once the remainder passes 1 - bias of one. Macro buffers
# round the other way, because the skew runs from the earliest macro pin to the latest register.
proc place_pads {iterm given unit master bias} {
    global tap_wanted
    set wanted [expr {[wanted_below $iterm] - $given}]
    set is_tap [dict exists $tap_wanted $iterm]
    set round_up 0
    if {$is_tap} {
        set round_up $bias
        if {$bias > 0 && [string match clock_macro_* [[$iterm getInst] getName]]} {
            set round_up [expr {1 - $bias}]
        }
    }
    set count [expr {int(floor($wanted / $unit + $round_up))}]
    for {set pad 0} {$pad < $count} {incr pad} {
        pad_input $iterm $master
    }
    set count [expr {max($count, 0)}]
    if {$is_tap} {
        return $count
    }
    set given [expr {$given + $count * $unit}]
    set loads {}
    foreach load [[[clock_output [$iterm getInst]] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend loads $load
        }
    }
    foreach load $loads {
        incr count [place_pads $load $given $unit $master $bias]
    }
    return $count
}
