# The Liberty limits every output to a fanout of 8, which repair does not hold to. A data net (one into no
# clock pin) with more loads keeps its driver, and its loads are handed in groups of at most the limit, in
# order of x, to buffers placed at each group's centre.
proc split_fanout_nets {limit master} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $master]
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

        set loads [lsort -integer -index 1 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $limit} {
            set group [lrange $loads $first [expr {$first + $limit - 1}]]
            set x 0
            set y 0
            foreach load $group {
                set x [expr {$x + [lindex $load 1]}]
                set y [expr {$y + [lindex $load 2]}]
            }
            set name fanout_split_$splits
            set buffer [odb::dbInst_create $block $buffer_master $name]
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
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
