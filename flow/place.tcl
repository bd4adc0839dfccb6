source flow/common.tcl
load_stage global_place
source flow/wire_rc.tcl
set_dont_use $place_dont_use

# TIE SHARING
# Global placement puts each tie cell beside its one load. Ties of one kind within 10 um of each other are
# merged, up to 8 loads each, which saves about 2,000 cells and a third of the tie wire, mostly along the
# SRAM pin edges where each mask pin and its self-test twin stand 1.4 um apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_reach [expr {10 * $dbu}]
set merged_ties 0
foreach {master port} [concat $tie_high $tie_low] {
    set buckets [dict create]
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        lassign [$inst getLocation] x y
        dict lappend buckets [expr {$x / $tie_reach}],[expr {$y / $tie_reach}] $inst
        lappend ties [list $inst $x $y]
    }
    set merged [dict create]
    foreach tie [lsort -integer -index 1 $ties] {
        lassign $tie keep x y
        if {[dict exists $merged $keep]} continue
        set net [[$keep findITerm $port] getNet]
        set loads [expr {[llength [$net getITerms]] - 1}]
        set column [expr {$x / $tie_reach}]
        set row [expr {$y / $tie_reach}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [expr {$column + $dx}],[expr {$row + $dy}]
                if {![dict exists $buckets $key]} continue
                foreach other [dict get $buckets $key] {
                    if {$other eq $keep || [dict exists $merged $other]} continue
                    lassign [$other getLocation] other_x other_y
                    if {abs($other_x - $x) + abs($other_y - $y) > $tie_reach} continue
                    set other_net [[$other findITerm $port] getNet]
                    if {[llength [$other_net getBTerms]] > 0} continue
                    set moved {}
                    foreach iterm [$other_net getITerms] {
                        if {[$iterm getInst] ne $other} {
                            lappend moved $iterm
                        }
                    }
                    if {$loads + [llength $moved] > 8} continue
                    foreach iterm $moved {
                        $iterm disconnect
                        $iterm connect $net
                    }
                    incr loads [llength $moved]
                    dict set merged $other 1
                    odb::dbInst_destroy $other
                    odb::dbNet_destroy $other_net
                    incr merged_ties
                }
            }
        }
    }
}
puts "tie cells merged: $merged_ties"
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Slew keeps a margin of 30%, mainly for the SRAM address and control pins, whose limit is 0.595 ns. Two
# address nets repaired to the limit here and at global route read 0.610 ns after routing.
repair_design -slew_margin 30
source flow/fanout.tcl
puts "fanout: [split_fanout_nets 8 sg13g2_buf_4] splits"
global_connect

# LEGALIZATION
# The detailed placer takes a partial blockage for a full one and cannot legalize the strip's cells, so the
# strip's cap is removed once global placement has kept the strip sparse.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
# Global placement left a register over the middle of a bank, 225 um from the nearest row, which is beyond
# the legalizer's default reach.
detailed_placement -max_displacement {2000 400}

# SETUP REPAIR
# The correlator's products missed by 0.93 ns on three nets of 0.1 pF or more driven by size-1 gates, so they
# are resized and buffered here, ahead of the clock tree, with margin for the tree's skew.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2 -max_passes 200
detailed_placement
global_connect

optimize_mirroring
check_placement -verbose -report_file_name $reports/place.check_placement.rpt
estimate_parasitics -placement

# REPORTS
report_cell_usage -verbose -file $reports/place.cells.rpt

# Utilization counts cell area over the core less the macros. Revision B needs the strip's share of the cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_bottom [expr {round(($core_margin_y + $array_top) * $dbu)}]
set cell_area 0.0
set cells 0
set strip_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
    if {[lindex [$inst getLocation] 1] >= $strip_bottom} {
        incr strip_cells
    }
}
set free_area [expr {$core_width * $core_height - $macro_area}]
set channel [open $reports/place.area.rpt w]
puts $channel [format "cells %d, cell area %.0f um2, utilization %.1f%% of %.0f um2" \
    $cells $cell_area [expr {100 * $cell_area / $free_area}] $free_area]
puts $channel [format "north strip %d cells, %.1f%% of all" $strip_cells [expr {100.0 * $strip_cells / $cells}]]
close $channel

# Worst paths by group, the macro read paths first because they bind the period.
set macros {}
foreach master $macro_masters {
    lappend macros {*}[get_cells -filter "ref_name == $master" *]
}
set groups [list \
    macro_read [list -from $macros] \
    macro_inputs [list -to $macros] \
    beamformer_inputs [list -from [get_ports {bf_valid bf_data[*] bf_tag[*]}]] \
    packer_outputs [list -to [get_ports {fp_valid fp_data[*] fp_tag[*]}]] \
    all {}]
foreach {group selection} $groups {
    report_checks -path_delay max -scenes [get_scenes slow] {*}$selection -group_path_count 3 \
        -fields {slew cap fanout} -digits 3 > $reports/place.paths.$group.rpt
}

save_stage place

# PICTURE
foreach control {Nets/Power Nets/Ground} {
    gui::set_display_controls $control visible false
}
save_image -width 1600 $reports/place.png
save_image -width 1600 -display_option {{Heat Maps/Placement Density} true} $reports/place_density.png

# CONGESTION
# The estimate comes from a global route that is not kept, because the clock tree comes first.
set_route_adjustments
tee -file $reports/place.congestion.rpt {global_route -allow_congestion -congestion_iterations 10 -verbose}
