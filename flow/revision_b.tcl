source flow/common.tcl

# The port budgets count from the mean clock arrival only once the tree is built.
set ::clock_tree_built 1
read_kit
read_db $::env(START_DB)
read_constraints func
source flow/wire_rc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set edge [expr {[$core yMax] - round($strip_height * $dbu)}]
set die_top [expr {[$die yMax] - round($strip_height * $dbu)}]
puts [format "revision B: core top from %.2f to %.2f um, die top from %.2f to %.2f um" \
    [expr {[$core yMax] / double($dbu)}] [expr {$edge / double($dbu)}] \
    [expr {[$die yMax] / double($dbu)}] [expr {$die_top / double($dbu)}]]

# START CELLS
# Every standard cell of revision A but fill, with its place, for the count of moved cells.
proc is_fill {inst} {
    string match sg13g2_fill_* [[$inst getMaster] getName]
}
set start [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_fill $inst]} continue
    dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
remove_fillers

# STRIP CELLS
# An antenna diode protects the pin nearest to it, so it follows that pin's cell rather than the pull of its
# net. The diodes are kept, since repair_antennas names new ones by count and crashed (signal 11) when
# removed diodes had left gaps in the names.
set strip {}
set diodes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[[$inst getBBox] yMax] <= $edge} continue
    if {[$inst getPlacementStatus] ni {PLACED}} {
        error "[$inst getName] lies in the strip with status [$inst getPlacementStatus]"
    }
    lappend strip $inst
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set diode [$inst findITerm A]
    lassign [$inst getLocation] x y
    set protected ""
    set distance ""
    foreach iterm [[$diode getNet] getITerms] {
        set cell [$iterm getInst]
        if {$iterm eq $diode || [[$cell getMaster] getName] eq "sg13g2_antennanp"} continue
        lassign [$cell getLocation] pin_x pin_y
        set here [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance eq "" || $here < $distance} {
            set distance $here
            set protected $cell
        }
    }
    if {$protected eq ""} {
        error "antenna diode [$inst getName] protects no pin"
    }
    lappend diodes $inst $protected
}
puts "revision B: [llength $strip] cells in the strip, [expr {[llength $diodes] / 2}] of them antenna diodes"

# OUTLINE
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $edge} {
        odb::dbRow_destroy $row
    }
}
foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] yMax] > $edge} {
        odb::dbBlockage_destroy $blockage
    }
}
$block setDieArea [odb::Rect x [$die xMin] [$die yMin] [$die xMax] $die_top]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [$core xMax] $edge]

# Tracks are laid again on the shorter die, with revision A's pitches.
foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# NORTH PINS
# Each north pin moves down with the edge at its own x, so the order and spacing stay as in revision A.
set north_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box yMax] <= $edge} continue
        lappend north_pins [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
foreach pin $north_pins {
    lassign $pin name x
    place_pin -pin_name $name -layer Metal2 -pin_size {0.2 0.72} \
        -location [list [expr {$x / double($dbu)}] [expr {$die_top / double($dbu)}]] -force_to_die_boundary
}
puts "revision B: [llength $north_pins] north pins moved down"

# POWER GRID
# Rails, straps and vias above the new top rail go. The TopMetal1 straps end on that rail, over its via
# stacks for the rail's own net and at the rail's edge for the other net, as pdngen ends them at A's edge.
set rail_top [expr {$edge + round($rail_width * $dbu / 2)}]
set rail_net ""
set via_top $rail_top
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} continue
            if {[$box yMin] < $edge && [$box yMax] > $edge} {
                set rail_net $net_name
            }
        }
    }
}
if {$rail_net eq ""} {
    error "no Metal1 rail lies on the new top edge"
}
foreach swire [[$block findNet $rail_net] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] && [$box yMin] < $edge && [$box yMax] > $edge} {
            set via_top [expr {max($via_top, [$box yMax])}]
        }
    }
}

set removed 0
set shortened 0
foreach net_name {VDD VSS} {
    set strap_top [expr {$net_name eq $rail_net ? $via_top : $rail_top}]
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMax] <= $strap_top} continue
            set layer [expr {[$box isVia] ? "" : [$box getTechLayer]}]
            if {$layer ne "" && [$layer getName] eq "TopMetal1" && [$box yMin] < $edge} {
                odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] $strap_top \
                    [$box getWireShapeType] [$box getDirection]
                odb::dbSBox_destroy $box
                incr shortened
            } elseif {[$box yMin] >= $rail_top || ([$box isVia] && [$box yMin] >= $edge)} {
                odb::dbSBox_destroy $box
                incr removed
            } else {
                error "supply shape of $net_name across the new edge: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }

    # The block's supply pins are the TopMetal1 straps, so they are cut back the same way.
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
        set shapes {}
        foreach box [$bpin getBoxes] {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [expr {min([$box yMax], $strap_top)}]]
        }
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus FIRM
    }
}
puts "revision B: $removed supply shapes removed, $shortened straps shortened to the new edge"

# STRIP CELLS PLACED AGAIN
source flow/strip_place.tcl
set targets [quadratic_place $strip $edge]
foreach {diode protected} $diodes {
    set name [$protected getName]
    if {[dict exists $targets $name]} {
        set target [dict get $targets $name]
    } else {
        set box [$protected getBBox]
        set target [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    dict set targets [$diode getName] $target
}
abacus_legalize $targets $edge
check_placement -verbose -report_file_name $reports/revision_b.check_placement.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/revision_b.grid_$net.rpt
}

# MOVED CELLS
set moved {}
foreach name [dict keys $start] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend moved [list $name removed]
        continue
    }
    if {[list [$inst getLocation] [$inst getOrient]] ne [dict get $start $name]} {
        lappend moved [list $name [expr {[lsearch -exact $strip $inst] >= 0 ? "strip" : "pushed"}]]
    }
}
set channel [open $reports/revision_b.moved.rpt w]
puts $channel [format "moved %d of %d standard cells (%.2f%%), %d from the strip" [llength $moved] [dict size $start] \
    [expr {100.0 * [llength $moved] / [dict size $start]}] [llength $strip]]
foreach entry $moved {
    puts $channel [join $entry " "]
}
close $channel
puts [format "revision B: %d of %d standard cells moved" [llength $moved] [dict size $start]]

# ROUTING
# The wires of every net of a moved cell, of each north pin and of every net that reaches above the new
# edge are removed and routed again. Every other net keeps its wires, which the detailed router leaves as
# they are.
set touched [dict create]
foreach entry $moved {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach pin $north_pins {
    set net [[$block findBTerm [lindex $pin 0]] getNet]
    dict set touched [$net getName] $net
}
# A net's wires lie inside its route guides, so a guide above the edge marks a net that may have wires there.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        if {[[$guide getBox] yMax] > $edge} {
            dict set touched [$net getName] $net
            break
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "revision B: [dict size $touched] nets to route again"

set_routing_layers -signal $signal_layers -clock Metal2-Metal5
set_route_adjustments
global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $reports/revision_b.congestion.rpt
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/revision_b.drc.rpt -verbose 1

# The antennas are repaired in a session of its own, since repair_antennas crashed (signal 11 in
# setDiodeLoc) in the session that had made the global route of the touched nets.
save_stage shrink
