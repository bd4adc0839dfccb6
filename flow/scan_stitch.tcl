source flow/common.tcl
load_stage place
source flow/wire_rc.tcl
set_dont_use $place_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc link_buffer {net x y} {
    global block link_master link_buffers
    set buffer [odb::dbInst_create $block $link_master scan_link_buffer_$link_buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set link [odb::dbNet_create $block scan_link_$link_buffers]
    [$buffer findITerm X] connect $link
    incr link_buffers
    return $link
}

# SCAN FLOPS
# Every scan flop must be clocked by clk or by a clock gate on clk, all on the rising edge, so that no chain
# needs a lockup latch.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
set held_out 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match $scan_held_out [$inst getName]]} {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
        incr held_out
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne $clock_net} {
        set driver [$clock getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]
                || [[[$driver getInst] findITerm CLK] getNet] ne $clock_net} {
            error "[$inst getName] is clocked by [$clock getName], neither clk nor a clock gate on clk"
        }
    }
    lappend flops [list [$inst getName] {*}[box_centre [$inst getBBox]]]
}
if {$held_out == 0} {
    error "no scan flop matches $scan_held_out"
}

# CHAIN ORDER
# The flops are cut by x into eight regions whose counts differ by one at most. Each region is walked in
# bands five rows high, from the south edge up with alternating direction, so every chain ends near the
# north pins.
set band_height [expr {round(5 * $row_height * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * [llength $flops] / $chain_count}]
    set last [expr {($chain + 1) * [llength $flops] / $chain_count - 1}]
    set walk {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop name x y
        set band [expr {($y - $core_bottom) / $band_height}]
        lappend walk [list $name $band [expr {$band % 2 ? -$x : $x}]]
    }
    set walk [lsort -integer -index 1 [lsort -integer -index 2 $walk]]
    set names {}
    foreach step $walk {
        lappend names [lindex $step 0]
    }

    # A chain must not end on a synchronizer stage, so the reset synchronizer's flops lead their chain.
    set synchronizer [lsearch -all -inline -glob $names u_reset_sync.*]
    set names [concat $synchronizer [lsearch -all -inline -not -glob $names u_reset_sync.*]]
    lappend chains $names
}

# STITCHING
# A link longer than 50 um starts at a buffer beside its flop, so that the flop's functional net does not
# carry the scan wire. Every scan input starts at a buffer beside its pin, like the other input ports.
set link_limit [expr {50 * $dbu}]
set link_master [[ord::get_db] findMaster sg13g2_buf_1]
set link_buffers 0
set wire_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$block findBTerm scan_in\[$chain\]]
    set previous [$input getNet]
    lassign [box_centre [$input getBBox]] from_x from_y
    set wire 0
    foreach name [lindex $chains $chain] {
        set inst [$block findInst $name]
        lassign [box_centre [$inst getBBox]] x y
        set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
        if {$previous eq [$input getNet] || $distance > $link_limit} {
            set previous [link_buffer $previous $from_x $from_y]
        }
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        incr wire $distance
        lassign [list $x $y] from_x from_y
    }

    # The port leaves the tie cell that held it low before stitching, and a tie cell left without a load goes.
    set output [$block findBTerm scan_out\[$chain\]]
    lassign [box_centre [$output getBBox]] x y
    set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
    if {$distance > $link_limit} {
        set previous [link_buffer $previous $from_x $from_y]
    }
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
    }
    incr wire $distance
    lappend wire_lengths [expr {$wire / double($dbu)}]
}

# ELECTRICAL REPAIR
# The resizer leaves a net alone while the functional mode holds it constant, so scan_en is freed here
# to get its buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose -report_file_name $reports/scan.check_placement.rpt

# CHAIN FILES
set channel [open $reports/scan_chains.rpt w]
puts $channel [format "%-5s  %-10s  %-11s  %6s  %9s  %-40s  %s" chain input output length "wire (um)" "first flop" "last flop"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set names [lindex $chains $chain]
    puts $channel [format "%-5d  %-10s  %-11s  %6d  %9.0f  %-40s  %s" $chain scan_in\[$chain\] scan_out\[$chain\] \
        [llength $names] [lindex $wire_lengths $chain] [lindex $names 0] [lindex $names end]]
}
puts $channel [format "\n%d scan flops on %d chains, %d held out, %.0f um of chain wire between cell centres, %d link buffers" \
    [llength $flops] $chain_count $held_out [::tcl::mathop::+ {*}$wire_lengths] $link_buffers]
close $channel

set channel [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set names [lindex $chains $chain]
    puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $names]"
    foreach name $names {
        puts $channel "  $name"
    }
}
close $channel

save_stage scan
