cd [file normalize [file join [file dirname [info script]] .. ..]]

# TARGETS
set planned_utilization 0.50
# Hold cells arrive after the clock tree, so a placed database sits about two points under its final figure.
set utilization_tolerance 0.03
set planned_aspect 1.6
set aspect_tolerance 0.05
set strip_share 0.10
set strip_share_tolerance 0.01
set strip_max_density 30.0
set planned_orientation {
    u_corr0_0 MX  u_corr0_1 R0  u_corr0_2 MX
    u_corr1_0 R0  u_corr1_1 MX  u_corr1_2 R0
    u_asc0 R0  u_asc1 MX  u_desc0 R0  u_desc1 MX
}
set planned_pin_face {
    u_corr0_0 north  u_corr0_1 south  u_corr0_2 north
    u_corr1_0 south  u_corr1_1 north  u_corr1_2 south
    u_asc0 south  u_asc1 north  u_desc0 south  u_desc1 north
}
set planned_pin_sides {bf_* west fp_* east clk south rst_n south bist_* south scan_* north}
set planned_chains 8
set signal_layers {Metal1 Metal5}

# INPUTS
set database build/flow/global_place.odb
if {[info exists ::env(PLACED_DB)]} {
    set database $::env(PLACED_DB)
}
if {[catch {read_db $database} error]} {
    puts "FAIL database: cannot read $database: $error"
    exit 1
}

# The settings are read in an interpreter of their own, so that their names cannot mix with the ones here.
set settings [interp create]
set override ""
if {[info exists ::env(SETTINGS_OVERRIDE)]} {
    set override $::env(SETTINGS_OVERRIDE)
}
if {[catch {
    $settings eval [list source flow/settings.tcl]
    # A database with a functional ECO is held to the ECO's own planned size.
    if {[info exists ::env(PLANNED_CELLS)]} {
        $settings eval [list set planned_cells $::env(PLANNED_CELLS)]
    }
    if {$override ne ""} {
        $settings eval [list source $override]
    }
} error]} {
    puts "FAIL settings: cannot read flow/settings.tcl $override: $error"
    exit 1
}
puts "floorplan check of $database against flow/settings.tcl $override"

proc setting {name} {
    return [$::settings eval [list set $name]]
}

# Revision B is revision A less the north strip, so its outline, utilization and aspect follow from A's settings.
set revision a
if {[info exists ::env(REVISION)]} {
    set revision $::env(REVISION)
}
if {$revision eq "b"} {
    set planned_utilization 0.56
    set planned_aspect [expr {[setting die_width] / ([setting die_height] - [setting strip_height])}]
    set aspect_tolerance 0.01
} elseif {$revision ne "a"} {
    puts "FAIL settings: REVISION is $revision, not a or b"
    exit 1
}
puts "revision $revision"

proc check {name script} {
    global failures
    if {[catch {uplevel #0 $script} result]} {
        set result [list 0 "could not be read: $result"]
    }
    lassign $result passed message
    if {$passed} {
        puts "PASS $name: $message"
    } else {
        puts "FAIL $name: $message"
        incr failures
    }
}

proc microns {dbu_value} {
    return [expr {double($dbu_value) / $::dbu}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    lassign $a a_left a_bottom a_right a_top
    lassign $b b_left b_bottom b_right b_top
    return [expr {min($a_right, $b_right) > max($a_left, $b_left) && min($a_top, $b_top) > max($a_bottom, $b_bottom)}]
}

proc first_few {items} {
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} {
        lappend shown "and [expr {[llength $items] - 5}] more"
    }
    return [join $shown ", "]
}

set failures 0
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        dict set macros [lindex [split [$inst getName] .] 0] $inst
    }
}

# UTILIZATION AND OUTLINE
# Fill and decap cells (class CORE SPACER) take the space that utilization leaves free, so they are not counted.
# The target holds for the routed design. Before the clock tree exists, the hold cells, tree and repair that
# the outline allows for are added to the placed cells.
check utilization {
    set cell_area 0.0
    set macro_area 0.0
    set spacers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master getType] eq "BLOCK"} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_SPACER"} {
            incr spacers
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set free_area [expr {$core_area - $macro_area}]
    set allowance 0.0
    if {[$block findInst clock_trunk_0] eq "NULL"} {
        set allowance [setting after_placement]
    }
    set utilization [expr {($cell_area + $allowance) / $free_area}]
    list [expr {abs($utilization - $planned_utilization) <= $utilization_tolerance}] \
        [format "%.1f%% (%.0f um2 of cells and %.0f um2 allowed for hold cells, clock tree and repair over %.0f um2 of core without macros, %d fill cells left out), target %.0f%% to %.0f%%" \
            [expr {100 * $utilization}] $cell_area $allowance $free_area $spacers \
            [expr {100 * ($planned_utilization - $utilization_tolerance)}] \
            [expr {100 * ($planned_utilization + $utilization_tolerance)}]]
}

check aspect {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    list [expr {abs($aspect - $planned_aspect) <= $aspect_tolerance}] \
        [format "outline %.2f by %.2f um, %.3f to 1, target %.2f to %.2f" \
            [microns [$die dx]] [microns [$die dy]] $aspect \
            [expr {$planned_aspect - $aspect_tolerance}] [expr {$planned_aspect + $aspect_tolerance}]]
}

# KEEP-OUTS
check "macro keep-outs" {
    set halo [expr {round([setting macro_halo] * $dbu)}]
    set missing {}
    foreach wrapper [dict keys $macros] {
        set inst [dict get $macros $wrapper]
        set box [$inst getBBox]
        lassign [corners $box] left bottom right top
        set zone [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
        set instance_halo [$inst getHalo]
        if {$instance_halo ne "NULL" && min([$instance_halo xMin], [$instance_halo yMin],
                [$instance_halo xMax], [$instance_halo yMax]) >= $halo} {
            continue
        }
        set covered 0
        foreach blockage [$block getBlockages] {
            lassign [corners [$blockage getBBox]] area_left area_bottom area_right area_top
            if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]
                    && $area_left <= [lindex $zone 0] && $area_bottom <= [lindex $zone 1]
                    && $area_right >= [lindex $zone 2] && $area_top >= [lindex $zone 3]} {
                set covered 1
            }
        }
        if {$covered} {
            continue
        }
        set rows 0
        foreach row [$block getRows] {
            if {[overlaps [corners [$row getBBox]] $zone]} {
                incr rows
            }
        }
        if {$rows > 0} {
            lappend missing "$wrapper ($rows rows within [setting macro_halo] um)"
        }
    }
    if {$halo <= 0} {
        list 0 "the flow sets no macro halo"
    } elseif {[dict size $macros] == 0} {
        list 0 "the database holds no macro"
    } elseif {[llength $missing]} {
        list 0 "no keep-out around [first_few $missing]"
    } else {
        list 1 "every one of [dict size $macros] macros keeps [setting macro_halo] um free of rows, halo or blockage"
    }
}

# Placement lifts the strip's density cap before legalization. From then on the strip is found from the
# settings, and its cells, fill aside, must stay under the cap with no clock buffer among them.
proc placed_strip {} {
    global block core dbu free_area strip_share strip_share_tolerance strip_max_density macros
    set bottom [expr {round(([setting core_margin_y] + [setting array_top]) * $dbu)}]
    set area [list [$core xMin] $bottom [$core xMax] [$core yMax]]
    set strip_area [expr {[microns [$core dx]] * [microns [expr {[$core yMax] - $bottom}]]}]
    set share [expr {$strip_area / $free_area}]
    set cell_area 0.0
    set cells 0
    set clock_buffers {}
    set intruders {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![overlaps [corners [$inst getBBox]] $area]} {
            continue
        }
        if {[$master getType] eq "BLOCK"} {
            lappend intruders [$inst getName]
            continue
        }
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr cells
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    lappend clock_buffers [$inst getName]
                }
            }
        }
    }
    set density [expr {100 * $cell_area / $strip_area}]
    set passed [expr {abs($share - $strip_share) <= $strip_share_tolerance && $density <= $strip_max_density
        && [llength $clock_buffers] == 0 && [llength $intruders] == 0}]
    set message [format "no density cap left, the strip from y %.2f um is %.1f%% of the free area (target %.0f%% to %.0f%%), its %d cells fill %.1f%% of it (cap %.0f%%)" \
        [microns $bottom] [expr {100 * $share}] \
        [expr {100 * ($strip_share - $strip_share_tolerance)}] [expr {100 * ($strip_share + $strip_share_tolerance)}] \
        $cells $density $strip_max_density]
    if {[llength $clock_buffers]} {
        append message ", clock buffers inside: [first_few $clock_buffers]"
    }
    if {[llength $intruders]} {
        append message ", macros inside: [join $intruders {, }]"
    }
    return [list $passed $message]
}

# Revision B has no strip. Its north edge lies the strip's height below A's, and no cell or row is above it.
proc north_edge {} {
    global block core die dbu
    set planned_core [expr {round(([setting core_margin_y] + [setting core_height] - [setting strip_height]) * $dbu)}]
    set planned_die [expr {round(([setting die_height] - [setting strip_height]) * $dbu)}]
    set above {}
    foreach inst [$block getInsts] {
        if {[[$inst getBBox] yMax] > $planned_core} {
            lappend above [$inst getName]
        }
    }
    set rows 0
    foreach row [$block getRows] {
        if {[[$row getBBox] yMax] > $planned_core} {
            incr rows
        }
    }
    set passed [expr {[$core yMax] == $planned_core && [$die yMax] == $planned_die && [llength $above] == 0 && $rows == 0}]
    set message [format "core top %.2f um and die top %.2f um (planned %.2f and %.2f), %d cells and %d rows above the core" \
        [microns [$core yMax]] [microns [$die yMax]] [microns $planned_core] [microns $planned_die] [llength $above] $rows]
    if {[llength $above]} {
        append message ": [first_few $above]"
    }
    return [list $passed $message]
}

check "north strip" {
    if {$revision eq "b"} {
        north_edge
    } else {
        set strip ""
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= $strip_max_density
                    && [$area xMin] <= [$core xMin] && [$area xMax] >= [$core xMax] && [$area yMax] >= [$core yMax]} {
                set strip $blockage
            }
        }
        if {$strip eq ""} {
            placed_strip
        } else {
            set area [$strip getBBox]
            set share [expr {[microns [$core dx]] * [microns [expr {[$core yMax] - [$area yMin]}]] / $free_area}]
            set intruders {}
            dict for {wrapper inst} $macros {
                if {[overlaps [corners [$inst getBBox]] [corners $area]]} {
                    lappend intruders $wrapper
                }
            }
            list [expr {abs($share - $strip_share) <= $strip_share_tolerance && [llength $intruders] == 0}] \
                [format "%.0f%% density cap over the full width from y %.2f um, %.1f%% of the free area (target %.0f%% to %.0f%%)%s" \
                    [$strip getMaxDensity] [microns [$area yMin]] [expr {100 * $share}] \
                    [expr {100 * ($strip_share - $strip_share_tolerance)}] [expr {100 * ($strip_share + $strip_share_tolerance)}] \
                    [expr {[llength $intruders] ? ", macros inside: [join $intruders {, }]" : ""}]]
        }
    }
}

# SIZE
# The planned count holds for the routed design. Before routing the placed cells must not already exceed it.
check size {
    set cells 0
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {$type ni {BLOCK CORE_SPACER}} {
            incr cells
        }
    }
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    set planned [setting planned_cells]
    set tolerance [setting planned_cells_tolerance]
    if {$routed} {
        list [expr {abs($cells - $planned) <= $tolerance}] \
            [format "%d cells placed and routed, planned %d within %d" $cells $planned $tolerance]
    } else {
        list [expr {$cells <= $planned + $tolerance}] \
            [format "%d cells placed before routing, at most the planned %d and %d more" $cells $planned $tolerance]
    }
}

# PINS
proc pin_edge {box} {
    global die
    if {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    }
    return inside
}

set signal_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_pins $bterm
    }
}

check "pin sides" {
    set wrong {}
    foreach bterm $signal_pins {
        set name [$bterm getName]
        set expected ""
        foreach {pattern side} $planned_pin_sides {
            if {[string match $pattern $name]} {
                set expected $side
                break
            }
        }
        set edges {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend edges [pin_edge $box]
            }
        }
        if {$expected eq ""} {
            lappend wrong "$name has no planned side"
        } elseif {[llength $edges] == 0} {
            lappend wrong "$name is not placed"
        } elseif {[lsort -unique $edges] ne $expected} {
            lappend wrong "$name on [join [lsort -unique $edges] /]"
        }
    }
    if {[llength $wrong]} {
        list 0 [first_few $wrong]
    } else {
        list 1 "[llength $signal_pins] pins: bf_* west, fp_* east, clk, rst_n and bist_* south, scan_* north"
    }
}

# West and east pins sit in the mouths of the central channel, south pins on V2 and north pins above V1 or V2.
check "pin spans" {
    set corr0_2 [[dict get $macros u_corr0_2] getBBox]
    set corr1_0 [[dict get $macros u_corr1_0] getBBox]
    set corr1_2 [[dict get $macros u_corr1_2] getBBox]
    set asc0 [[dict get $macros u_asc0] getBBox]
    set asc1 [[dict get $macros u_asc1] getBBox]
    set desc0 [[dict get $macros u_desc0] getBBox]
    set desc1 [[dict get $macros u_desc1] getBBox]
    set spans [dict create \
        west [list [list [$corr0_2 yMax] [$corr1_0 yMin]]] \
        east [list [list [$desc1 yMax] [$desc0 yMin]]] \
        south [list [list [$asc1 xMax] [$desc1 xMin]]] \
        north [list [list [$corr1_2 xMax] [$asc0 xMin]] [list [$asc0 xMax] [$desc0 xMin]]]]
    set wrong {}
    foreach bterm $signal_pins {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set edge [pin_edge $box]
                if {$edge in {west east}} {
                    set along [expr {([$box yMin] + [$box yMax]) / 2}]
                } else {
                    set along [expr {([$box xMin] + [$box xMax]) / 2}]
                }
                set inside 0
                if {[dict exists $spans $edge]} {
                    foreach span [dict get $spans $edge] {
                        if {$along >= [lindex $span 0] && $along <= [lindex $span 1]} {
                            set inside 1
                        }
                    }
                }
                if {!$inside} {
                    lappend wrong [format "%s at %.2f um on the %s edge" [$bterm getName] [microns $along] $edge]
                }
            }
        }
    }
    if {[llength $wrong]} {
        list 0 "outside their channel: [first_few $wrong]"
    } else {
        list 1 "west and east pins in the mouths of the central channel, south pins on V2, north pins above V1 and V2"
    }
}

# MACROS
check "macro orientation" {
    set places [setting macro_places]
    set wrong {}
    foreach {wrapper orientation} $planned_orientation {
        if {![dict exists $macros $wrapper]} {
            lappend wrong "$wrapper is missing from the database"
            continue
        }
        set placed [[dict get $macros $wrapper] getOrient]
        if {$placed ne $orientation} {
            lappend wrong "$wrapper is $placed in the database, planned $orientation"
        }
        set index [lsearch -exact $places $wrapper]
        if {$index < 0} {
            lappend wrong "$wrapper is missing from macro_places"
        } elseif {[lindex $places [expr {$index + 3}]] ne $orientation} {
            lappend wrong "$wrapper is [lindex $places [expr {$index + 3}]] in macro_places, planned $orientation"
        }
    }
    foreach wrapper [dict keys $macros] {
        if {![dict exists $planned_orientation $wrapper]} {
            lappend wrong "$wrapper is not a planned macro"
        }
    }
    if {[llength $wrong]} {
        list 0 [first_few $wrong]
    } else {
        list 1 "all [dict size $macros] macros as planned: image banks R0 in the north row and MX in the south row, correlation memories MX R0 MX and R0 MX R0"
    }
}

check "macro positions" {
    set places [setting macro_places]
    set origin_x [setting core_margin_x]
    set origin_y [setting core_margin_y]
    set wrong {}
    foreach {wrapper x y orientation} $places {
        if {![dict exists $macros $wrapper]} {
            lappend wrong "$wrapper is missing from the database"
            continue
        }
        set location [[dict get $macros $wrapper] getLocation]
        set expected_x [expr {round(($origin_x + $x) * $dbu)}]
        set expected_y [expr {round(($origin_y + $y) * $dbu)}]
        if {abs([lindex $location 0] - $expected_x) > 1 || abs([lindex $location 1] - $expected_y) > 1} {
            lappend wrong [format "%s at (%.2f, %.2f) um instead of (%.2f, %.2f)" $wrapper \
                [microns [lindex $location 0]] [microns [lindex $location 1]] \
                [microns $expected_x] [microns $expected_y]]
        }
    }
    if {[llength $wrong]} {
        list 0 [first_few $wrong]
    } else {
        list 1 "every macro sits where macro_places puts it"
    }
}

# The pins face the side nearest to the centre of their shapes, and the channel in front reaches the next macro or the core edge.
check "macro pins" {
    set depth_needed [expr {round([setting facing_depth] * $dbu)}]
    set wrong {}
    set shallowest ""
    foreach {wrapper face} $planned_pin_face {
        if {![dict exists $macros $wrapper]} {
            lappend wrong "$wrapper is missing from the database"
            continue
        }
        set inst [dict get $macros $wrapper]
        set box [$inst getBBox]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$iterm getBBox]
            set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
            incr count
        }
        set center_x [expr {$sum_x / $count}]
        set center_y [expr {$sum_y / $count}]
        set distances [list \
            west [expr {($center_x - [$box xMin]) / [$box getDX]}] \
            east [expr {([$box xMax] - $center_x) / [$box getDX]}] \
            south [expr {($center_y - [$box yMin]) / [$box getDY]}] \
            north [expr {([$box yMax] - $center_y) / [$box getDY]}]]
        set facing [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        if {$facing ne $face} {
            lappend wrong "$wrapper faces $facing instead of $face"
            continue
        }
        switch $face {
            north { set depth [expr {[$core yMax] - [$box yMax]}] }
            south { set depth [expr {[$box yMin] - [$core yMin]}] }
        }
        dict for {other other_inst} $macros {
            set other_box [$other_inst getBBox]
            if {$other eq $wrapper || min([$box xMax], [$other_box xMax]) <= max([$box xMin], [$other_box xMin])} {
                continue
            }
            if {$face eq "north" && [$other_box yMin] >= [$box yMax]} {
                set depth [expr {min($depth, [$other_box yMin] - [$box yMax])}]
            } elseif {$face eq "south" && [$other_box yMax] <= [$box yMin]} {
                set depth [expr {min($depth, [$box yMin] - [$other_box yMax])}]
            }
        }
        if {$depth < $depth_needed} {
            lappend wrong [format "%s faces a channel %.2f um deep, planned at least %.1f um" \
                $wrapper [microns $depth] [setting facing_depth]]
        }
        if {$shallowest eq "" || $depth < [lindex $shallowest 1]} {
            set shallowest [list $wrapper $depth]
        }
    }
    if {[llength $wrong]} {
        list 0 [first_few $wrong]
    } else {
        list 1 [format "every macro's pins face its channel, at least %.1f um deep (shallowest %.2f um at %s)" \
            [setting facing_depth] [microns [lindex $shallowest 1]] [lindex $shallowest 0]]
    }
}

# SCAN
set flops {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master_name]} {
        lappend flops $inst
        if {[string match sg13g2_sdf* $master_name]} {
            lappend scan_flops $inst
        }
    }
}

check "scan flops" {
    set plain {}
    foreach inst $flops {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend plain [$inst getName]
        }
    }
    if {[llength $flops] == 0} {
        list 0 "the database holds no flop"
    } elseif {[llength $plain]} {
        list 0 "[llength $scan_flops] of [llength $flops] flops are scan flops, not [first_few $plain]"
    } else {
        list 1 "[llength $scan_flops] of [llength $flops] flops are scan flops"
    }
}

# A chain may pass through buffers, inverters and delay cells between one scan flop's output and the next one's SCD pin.
proc scan_successors {nets} {
    set found {}
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match sg13g2_sdf* $master_name] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master_name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
    }
    return $found
}

proc trace_chain {bterm} {
    set nets [list [$bterm getNet]]
    set chain {}
    while 1 {
        set next [scan_successors $nets]
        if {[llength $next] != 1} {
            error "[$bterm getName] reaches [llength $next] scan inputs after [llength $chain] flops"
        }
        set next [lindex $next 0]
        if {[string match *dbBTerm* $next]} {
            return [list $chain [$next getName]]
        }
        if {$next in $chain} {
            error "[$bterm getName] loops at [$next getName]"
        }
        lappend chain $next
        set nets {}
        foreach iterm [$next getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend nets [$iterm getNet]
            }
        }
    }
}

check "scan chains" {
    set dft [$block getDft]
    set inserted [$dft isScanInserted]
    set recorded [llength [$dft getScanChains]]
    set inputs {}
    foreach bterm $signal_pins {
        if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"
                && [llength [[$bterm getNet] getITerms]] > 0} {
            lappend inputs $bterm
        }
    }
    if {[llength $inputs] == 0 && !$inserted} {
        list 1 "not yet stitched: no scan_in port drives a cell and the database records no scan insertion"
    } elseif {[llength $inputs] == 0} {
        list 0 "the database records scan insertion, but no scan_in port drives a cell"
    } else {
        set problems {}
        set outputs {}
        set lengths {}
        set on_chain 0
        foreach bterm $inputs {
            if {[catch {trace_chain $bterm} result]} {
                lappend problems $result
                continue
            }
            lassign $result chain output
            lappend outputs $output
            lappend lengths [llength $chain]
            incr on_chain [llength $chain]
            if {[llength $chain] && [string match u_reset_sync.* [[lindex $chain end] getName]]} {
                lappend problems "[$bterm getName] ends on the synchronizer stage [[lindex $chain end] getName]"
            }
        }
        if {[llength $inputs] != $planned_chains} {
            lappend problems "[llength $inputs] chains instead of $planned_chains"
        }
        if {$recorded > 0 && $recorded != $planned_chains} {
            lappend problems "the database records $recorded chains"
        }
        if {[llength [lsort -unique $outputs]] != [llength $outputs]} {
            lappend problems "chains share a scan_out port"
        }
        set held {}
        foreach inst $scan_flops {
            if {[string match [setting scan_held_out] [$inst getName]]} {
                lappend held $inst
                if {[[$inst findITerm SCD] getNet] ne [[$inst findITerm Q] getNet]} {
                    lappend problems "[$inst getName] is held out of the chains but its SCD is not its own Q"
                }
            }
        }
        if {$on_chain + [llength $held] != [llength $scan_flops]} {
            lappend problems "$on_chain of [llength $scan_flops] scan flops are on a chain and [llength $held] held out"
        }
        if {[llength $problems]} {
            list 0 [first_few $problems]
        } else {
            list 1 "[llength $inputs] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops hold all [llength $scan_flops] scan flops but [llength $held] held out"
        }
    }
}

# ROUTING LAYERS
proc layer_name {level} {
    set layer [$::tech findRoutingLayer $level]
    if {$layer eq "NULL"} {
        return "none"
    }
    return [$layer getName]
}

check "routing layers" {
    set lowest [layer_name [$block getMinRoutingLayer]]
    set highest [layer_name [$block getMaxRoutingLayer]]
    set problems {}
    if {[$block getMaxRoutingLayer] <= 0} {
        lappend problems "no signal layer range"
    } elseif {[list $lowest $highest] ne $signal_layers} {
        lappend problems "signals on $lowest to $highest"
    }
    set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
    if {[$block getMaxLayerForClock] > $top_level} {
        lappend problems "clock up to [layer_name [$block getMaxLayerForClock]]"
    }
    if {[llength $problems]} {
        list 0 "the database records [join $problems {, }], planned [join $signal_layers { to }]"
    } else {
        list 1 "the database records signals on [join $signal_layers { to }]"
    }
}

check "routed layers" {
    set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
    set decoder [odb::dbWireDecoder]
    set above {}
    set routed 0
    set guided 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set layers {}
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr routed
            $decoder begin $wire
            while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                    lappend layers [[$decoder getTechVia] getTopLayer]
                } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                    lappend layers [[$decoder getVia] getTopLayer]
                } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
                    lappend layers [$decoder getLayer]
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    lappend layers [$sbox getTechLayer]
                }
            }
        }
        if {[llength [$net getGuides]]} {
            incr guided
        }
        foreach guide [$net getGuides] {
            lappend layers [$guide getLayer]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend layers [$box getTechLayer]
                }
            }
        }
        foreach layer [lsort -unique $layers] {
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend above "[$net getName] on [$layer getName]"
            }
        }
    }
    if {[llength $above]} {
        list 0 "[llength $above] signal nets above [lindex $signal_layers 1]: [first_few $above]"
    } else {
        list 1 "no signal wire, guide or pin above [lindex $signal_layers 1] ($routed nets routed, $guided with guides)"
    }
}

exit [expr {$failures > 0}]
