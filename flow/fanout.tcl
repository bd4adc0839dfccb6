# The Liberty limits every output to a fanout of 8, which repair does not hold to. A data net (one into no
# clock pin) with more loads keeps its driver, and its loads are handed in groups of at most the limit to
# buffers. The loads are walked in bands 100 um high, back and forth in x, so that a group stays compact. Each
# buffer stands at the group's load nearest to the group's centre, because a centre over a macro was legalized
# into the north strip and made a 0.4 pF detour.
set fanout_split_count 0

proc split_fanout_nets {limit master} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $master]
    set band_height [expr {100 * [$block getDbUnitsPerMicron]}]
    set splits 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
                set driver ""
                break
            } elseif {[$iterm isInputSignal]} {
                set xy [$iterm getAvgXY]
                lappend loads [list $iterm [lindex $xy 1] [lindex $xy 2]]
            }
        }
        if {$driver eq "" || [llength $loads] <= $limit} continue

        set walk {}
        foreach load $loads {
            lassign $load iterm x y
            set band [expr {$y / $band_height}]
            lappend walk [list $iterm $x $y $band [expr {$band % 2 ? -$x : $x}]]
        }
        set loads [lsort -integer -index 3 [lsort -integer -index 4 $walk]]
        for {set first 0} {$first < [llength $loads]} {incr first $limit} {
            set group [lrange $loads $first [expr {$first + $limit - 1}]]
            set x 0
            set y 0
            foreach load $group {
                set x [expr {$x + [lindex $load 1]}]
                set y [expr {$y + [lindex $load 2]}]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            set nearest [lindex $group 0]
            foreach load $group {
                if {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)
                        < abs([lindex $nearest 1] - $x) + abs([lindex $nearest 2] - $y)} {
                    set nearest $load
                }
            }
            while {[$block findInst fanout_split_$::fanout_split_count] ne "NULL"} {
                incr ::fanout_split_count
            }
            set name fanout_split_$::fanout_split_count
            set buffer [odb::dbInst_create $block $buffer_master $name]
            $buffer setLocation [lindex $nearest 1] [lindex $nearest 2]
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $output
            }
            incr splits
        }
    }
    return $splits
}

# Setup repair can string dozens of rebuffer cells, one behind the other, on a side load and then fail on
# it. One such chain held 85 single-load buffers in front of a scan input and cost 1 ns. Every run of four
# or more rebuffer cells that each drive only the next one is taken out again.
proc remove_buffer_chains {} {
    set block [ord::get_db_block]
    set next [dict create]
    set has_previous [dict create]
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
            dict set next [$inst getName] [[lindex $loads 0] getName]
            dict set has_previous [[lindex $loads 0] getName] 1
        }
    }
    set names {}
    dict for {first following} $next {
        if {[dict exists $has_previous $first]} continue
        set chain [list $first]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] >= 4} {
            lappend names {*}$chain
        }
    }
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    return [llength $names]
}
