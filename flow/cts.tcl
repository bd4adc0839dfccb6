source flow/common.tcl
load_stage scan
source flow/wire_rc.tcl
set_dont_use $place_dont_use
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/clock_trunk.tcl
set clock_splits 0
set clock_pads 0

# NORTH STRIP
# The strip's own cells are held fixed under a blockage while the tree is built and legalized, so that only
# the clock buffers are kept out of it. The blockage goes once the buffers are in place.
set strip_bottom [expr {round(($core_margin_y + $array_top) * $dbu)}]
set die [$block getDieArea]
set strip [odb::dbBlockage_create $block [$die xMin] $strip_bottom [$die xMax] [$die yMax]]
set strip_cells {}
foreach inst [$block getInsts] {
    if {[lindex [$inst getLocation] 1] >= $strip_bottom && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend strip_cells $inst
    }
}

# SINKS
set clock_net [[$block findBTerm clk] getNet]
set gates {}
set macro_pins [dict create]
set registers {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
        lappend gates $inst
    } elseif {$master in $macro_masters} {
        dict lappend macro_pins $inst $iterm
    } else {
        lappend registers [list $iterm {*}[iterm_centre $iterm]]
    }
}
puts "clock sinks: [llength $registers] registers, [llength $gates] clock gates, [dict size $macro_pins] macros"

# TAPS
# Each cluster of sinks gets a tap buffer at its centre, and the leaf trees are built below the taps. A
# cluster in the north strip has its tap on the nearest trunk run below the strip and drives its few sinks
# directly, because no buffer may stand in the strip. A strip register more than 400 um from that run gets
# a tap of its own, since five of them on one buffer 650 um away saw 210 ps of clock slew at typical.
set tap_limit 64
set tap_span [expr {250 * $dbu}]
set strip_limit 8
set strip_span [expr {100 * $dbu}]
set strip_reach [expr {400 * $dbu}]
set tree_nets {}
set tap_sinks [dict create]

proc make_taps {name sinks} {
    global strip_bottom tap_limit tap_span strip_limit strip_span strip_reach tap_sinks tree_nets
    set inside {}
    set near {}
    set far {}
    foreach sink $sinks {
        lassign $sink iterm x y
        if {$y < $strip_bottom} {
            lappend inside $sink
        } elseif {[lindex [nearest_run $x $y] 3] > $strip_reach} {
            lappend far $sink
        } else {
            lappend near $sink
        }
    }
    set clusters {}
    foreach cluster [cluster_sinks $inside $tap_limit $tap_span] {
        lappend clusters [list $cluster {*}[cluster_centre $cluster] sg13g2_buf_8]
    }
    foreach cluster [concat [cluster_sinks $near $strip_limit $strip_span] [cluster_sinks $far 1 0]] {
        lassign [cluster_centre $cluster] x y
        lappend clusters [list $cluster {*}[lrange [nearest_run $x $y] 1 2] sg13g2_buf_16]
    }

    set loads {}
    set index 0
    foreach cluster $clusters {
        lassign $cluster members x y master
        set tap [clock_buffer $master clock_tap_${name}_$index $x $y ""]
        set net [[$tap findITerm X] getNet]
        set pins {}
        foreach sink $members {
            move_load [lindex $sink 0] $net
            lappend pins [sta_pin [lindex $sink 0]]
        }
        if {[llength $members] > 8} {
            lappend tree_nets [$net getName]
        }
        dict set tap_sinks [$tap findITerm A] $pins
        lappend loads [list [$tap findITerm A] $x $y]
        incr index
    }
    return $loads
}

set main_loads [make_taps clk $registers]

# CLOCK GATES
# A gate whose registers lie along more than one run is moved to the last branch point of the trunk that
# serves all of them, and drives a trunk of its own from there. Left at its enable logic, the correlator's
# gate started its trunk at the west end of the spine and clocked its registers in the strip at 3.4 ns.
set trunk_step [expr {450 * $dbu}]
foreach gate $gates {
    set gate_name [join [lrange [split [$gate getName] .] 0 1] _]
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    set runs {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [iterm_centre $iterm] x y
            lappend sinks [list $iterm $x $y]
            lappend runs [lindex [nearest_run $x $y] 0]
        }
    }
    set runs [lsort -unique -integer $runs]
    if {[llength $runs] > 1} {
        set branch [common_branch $runs]
        lassign [dict get $trunk_points $branch] x y
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
        puts "[$gate getName] moved to the trunk at $branch"
    }
    set loads [make_taps $gate_name $sinks]
    lassign [iterm_centre [$gate findITerm GCLK]] x y
    set nets [build_trunk clock_trunk_$gate_name $gated_net $x $y $loads $trunk_step sg13g2_buf_16]
    foreach load $loads net $nets {
        move_load [lindex $load 0] $net
    }
    lappend main_loads [list [$gate findITerm CLK] $x $y]
}

# MACRO CLOCK PINS
# Each macro gets one buffer just outside its clock pins, fed straight from the trunk, so that the macros
# can be clocked ahead of the registers.
dict for {macro pins} $macro_pins {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [iterm_centre $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set box [$macro getBBox]
    set outside [expr {round(($pin_halo + 2) * $dbu)}]
    set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $outside - round($row_height * $dbu) : [$box yMax] + $outside}]
    set tap [clock_buffer sg13g2_buf_4 clock_macro_[$macro getName] $x $y ""]
    set net [[$tap findITerm X] getNet]
    set sta_pins {}
    foreach iterm $pins {
        move_load $iterm $net
        lappend sta_pins [sta_pin $iterm]
    }
    dict set tap_sinks [$tap findITerm A] $sta_pins
    lappend main_loads [list [$tap findITerm A] $x $y]
}

# TRUNK
# The trunk starts at the clock pin and runs up V2 to the central channel, along it east and west, and down
# and up V1 to the facing channels, with a buffer every 450 um.
lassign [bterm_centre [$block findBTerm clk]] x y
set nets [build_trunk clock_trunk $clock_net $x $y $main_loads $trunk_step sg13g2_buf_16]
foreach load $main_loads net $nets {
    move_load [lindex $load 0] $net
}
set trunk_nets {}
foreach inst [$block getInsts] {
    if {[string match clock_trunk* [$inst getName]]} {
        lappend trunk_nets [[$inst findITerm X] getNet]
    }
}
puts "trunk: [llength $trunk_nets] buffers, [split_fanout $trunk_nets 8 sg13g2_buf_8] fanout splits"
puts "taps: [dict size $tap_sinks], leaf trees on [llength $tree_nets]"

# LEAF TREES
# Only the tap nets are given to the builder, so that the trunk stays as placed.
clock_tree_synthesis -clk_nets $tree_nets -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -no_insertion_delay

# The builder lets a leaf tree's root drive 16 buffers, and the Liberty's fanout limit of 8 holds for clock
# nets too, so those roots get a level of splits. Balancing below measures the taps with them in place.
set tree_nets_built {}
foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]]} {
        lappend tree_nets_built $net
    }
}
puts "leaf trees: [split_fanout $tree_nets_built 8 sg13g2_buf_8] fanout splits"

# LEAF BUFFERS
# The builder can leave a leaf buffer at its tree's branch point. One stood at the top of V1, 550 um from
# the seven registers that it clocked, and gave them 153 ps of clock slew at typical. A buffer that clocks only
# registers and stands more than 50 um from their centre is moved there, below the strip.
set leaf_reach [expr {50 * $dbu}]
set leaf_top [expr {$strip_bottom - round(2 * $row_height * $dbu)}]
set moved_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks [list $iterm {*}[iterm_centre $iterm]]
        } else {
            set sinks {}
            break
        }
    }
    if {$driver eq "" || [llength $sinks] == 0} continue
    if {![string match clkbuf_* [$driver getName]] && ![string match clock_split_* [$driver getName]]} continue
    lassign [cluster_centre $sinks] x y
    set y [expr {min($y, $leaf_top)}]
    lassign [iterm_centre [$driver findITerm X]] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
        $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] $y
        incr moved_leaves
    }
}
puts "leaf buffers moved to their registers: $moved_leaves"

detailed_placement -max_displacement {2000 400}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 3 > $reports/cts.skew_leaves.rpt

# BALANCE
# Each tap is padded until the middle of its registers' arrivals meets the latest tap's, and each macro
# tap until it arrives 0.2 ns ahead of that, which the banks' read paths and the macros' input hold rely
# on. Delay cells take the bulk of each pad and buffers the rest. With buffers alone the near taps took
# about 1,200 of them. A lead of 0.3 ns put the correlation macros 0.675 ns ahead of the latest register,
# past the 0.6 ns skew window, while the banks' worst read slack was 0.78 ns (runs/closure.rst).
set macro_lead 0.2
proc measure_taps {} {
    global tap_sinks
    set middles [dict create]
    dict for {input pins} $tap_sinks {
        lassign [arrival_window $pins] low high
        dict set middles $input [expr {($low + $high) / 2}]
    }
    return $middles
}

proc balance_round {latest unit master bias} {
    global tap_wanted wanted_cache macro_lead clock_pads block
    estimate_parasitics -placement
    set tap_wanted [dict create]
    set most 0
    dict for {input middle} [measure_taps] {
        set target [expr {[string match clock_macro_* [[$input getInst] getName]] ? $latest - $macro_lead : $latest}]
        dict set tap_wanted $input [expr {$target - $middle}]
        set most [expr {max($most, $target - $middle)}]
    }
    set wanted_cache [dict create]
    set first_pad $clock_pads
    set added [place_pads [[$block findInst clock_trunk_0] findITerm A] 0 $unit $master $bias]
    puts [format "balance: most wanted %.3f ns, %d pads of %s at %.3f ns" $most $added $master $unit]

    # Pads are legalized before they are measured, because in the crowded top of V2 legalization moved
    # them far enough to make a tap 0.16 ns late after the last round.
    detailed_placement -max_displacement {2000 400}
    estimate_parasitics -placement
    set delays {}
    for {set pad $first_pad} {$pad < $clock_pads} {incr pad} {
        set name clock_pad_$pad
        lappend delays [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    }
    if {[llength $delays] == 0} {
        return $unit
    }
    return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

estimate_parasitics -placement
set latest 0
dict for {input middle} [measure_taps] {
    if {![string match clock_macro_* [[$input getInst] getName]] && $middle > $latest} {
        set latest $middle
        set latest_tap [[$input getInst] getName]
    }
}
puts [format "balance: latest tap %s at %.3f ns" $latest_tap $latest]

# Cell, first guess of its delay in ns, rounds, bias. The buffers round slightly down, because a tap that
# ends up late cannot be mended and widens the skew by the whole excess.
set pad_cells {sg13g2_dlygate4sd3_1 0.65 2 0 sg13g2_dlygate4sd1_1 0.25 2 0 sg13g2_buf_2 0.14 2 0.4}
foreach {master unit rounds bias} $pad_cells {
    for {set round 0} {$round < $rounds} {incr round} {
        set unit [balance_round $latest $unit $master $bias]
    }
}
balance_round $latest $unit sg13g2_buf_2 0.4
puts "balance: $clock_pads pads"

# Clock cells stay where they were legalized, outside the strip. Left free, two balance pads were pushed
# into the strip by the legalization after the timing repair of global routing.
set clock_cells 0
foreach inst [$block getInsts] {
    if {[regexp {^(clock_|clkbuf|clkload)} [$inst getName]] || [string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
        incr clock_cells
    }
}
puts "clock cells fixed in place: $clock_cells"

foreach inst $strip_cells {
    $inst setPlacementStatus PLACED
}
odb::dbBlockage_destroy $strip
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 3 > $reports/cts.skew_built.rpt

# TIMING REPAIR
# The port budgets count from the mean clock arrival, so the constraints are read again now that the tree
# exists. The moved clock gates have long enable nets, which repair_design buffers.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05 -max_passes 200
repair_timing -hold -hold_margin 0.05
detailed_placement
global_connect
save_stage cts_func

# SCAN SHIFT HOLD
# Shift hold is repaired in a session of its own, because the functional exceptions would stay behind
# in this one. That session also writes the stage's database and reports.
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $build/logs/cts_shift.log \
    flow/cts_shift.tcl >@ stdout 2>@ stderr
