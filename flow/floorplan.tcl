source flow/common.tcl

# NETLIST
read_kit
read_verilog $build/synth.v
link_design $::env(TOP)
read_constraints func

# Buffers from synthesis are removed before the outline exists, and placement repairs fanout with real wires.
remove_buffers
tee -file $reports/floorplan.synth_cells.rpt {report_cell_usage}

# OUTLINE
set core_box [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box

# The platform's tracks miss the cell grid, so every signal layer gets the site pitch across and the row pitch up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

# MACROS
set placed {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [macro_instances] {
    set name [$inst getName]
    set master [$inst getMaster]
    set size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    if {$size != $macro_size([$master getName])} {
        error "[$master getName] measures $size um, the floorplan assumes $macro_size([$master getName])"
    }
    set wrapper [lindex [split $name .] 0]
    set index [lsearch -exact $macro_places $wrapper]
    if {$index < 0 || $index % 4 != 0} {
        error "$name ([$master getName]) has no place in the floorplan"
    }
    lassign [lrange $macro_places [expr {$index + 1}] [expr {$index + 3}]] x y orientation
    place_macro -macro_name $name -orientation $orientation -exact \
        -location [list [expr {$core_margin_x + $x}] [expr {$core_margin_y + $y}]]
    lappend placed $wrapper
}
foreach {wrapper x y orientation} $macro_places {
    if {$wrapper ni $placed} {
        error "the netlist has no macro under $wrapper"
    }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $pin_halo

# REGIONS
set corr0_2_top [expr {$core_margin_y + $corr0_2_y + $corr_height}]
set corr1_0_bottom [expr {$core_margin_y + $corr1_0_y}]
set south_bank_top [expr {$core_margin_y + $bank_height}]
set north_bank_bottom [expr {$core_margin_y + $north_y}]
set corr_right [expr {$core_margin_x + $corr_width}]
set asc_left [expr {$core_margin_x + $asc_x}]
set asc_right [expr {$asc_left + $bank_width}]
set desc_left [expr {$core_margin_x + $desc_x}]

# NORTH STRIP
# Revision B gives this strip up, so global placement sees its density capped and leaves few cells there.
set strip_bottom [expr {$core_margin_y + $array_top}]
create_blockage -region [list $core_margin_x $strip_bottom [lindex $core_box 2] [lindex $core_box 3]] -max_density $strip_density

# Only the strip above V1 and V2 is open to cells, since its far ends lie 600 um and more from the logic
# they would serve. There 359 cells of the fourth routed pass had nets over 300 um long, and 3 registers saw
# 173 ps of clock slew from a tap at the top of V2.
set strip_open [list [expr {$corr_right - $strip_window}] [expr {$asc_left + $strip_window}] \
    [expr {$asc_right - $strip_window}] [expr {$desc_left + $strip_window}]]
set left $core_margin_x
foreach {open_left open_right} $strip_open {
    create_blockage -region [list $left $strip_bottom $open_left [lindex $core_box 3]]
    set left $open_right
}
create_blockage -region [list $left $strip_bottom [lindex $core_box 2] [lindex $core_box 3]]

# VERTICAL CHANNELS
# Above and below the central channel, V1 and V2 are the only vertical routes past the macros, to the facing
# channels and the south pins. Filled to the placement density, their cells took those tracks and the first
# global route overflowed there, so their density is capped like the strip's.
foreach {left right} [list $corr_right $asc_left $asc_right $desc_left] {
    create_blockage -region [list $left $core_margin_y $right $south_bank_top] -max_density $channel_density
    create_blockage -region [list $left $north_bank_bottom $right $strip_bottom] -max_density $channel_density
}

# The placer drew the correlator's datapath into ch1 and ch3, next to the correlation macros' pins, and the
# operands that it reads from the central channel then filled every layer over those macros. The facing
# channels are capped too, so that mainly the macros' own registers and tie cells stay there.
set ch1 [list [expr {$core_margin_y + $corr_height}] [expr {$core_margin_y + $corr0_1_y}]]
set ch3 [list [expr {$core_margin_y + $corr1_1_y + $corr_height}] [expr {$core_margin_y + $corr1_2_y}]]
foreach {bottom top} [concat $ch1 $ch3] {
    create_blockage -region [list $core_margin_x $bottom $corr_right $top] -max_density $facing_density
}

# PINS
# Each interface sits where its logic is, in bus order, so that the abutting neighbours can match it.
proc pin_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}
# Pins are spread evenly over a span of one edge, centred on routing tracks.
proc spread_pins {names edge low high} {
    global die_width die_height
    set low [expr {$low + $::pin_halo}]
    set high [expr {$high - $::pin_halo}]
    set step [expr {($high - $low) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$low + ($index + 0.5) * $step}]
        switch $edge {
            west { place_pin -pin_name $name -layer Metal3 -pin_size {0.72 0.2} -location [list 0 [snap $along 0.42]] -force_to_die_boundary }
            east { place_pin -pin_name $name -layer Metal3 -pin_size {0.72 0.2} -location [list $die_width [snap $along 0.42]] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer Metal2 -pin_size {0.2 0.72} -location [list [snap $along 0.48] 0] -force_to_die_boundary }
            north { place_pin -pin_name $name -layer Metal2 -pin_size {0.2 0.72} -location [list [snap $along 0.48] $die_height] -force_to_die_boundary }
        }
        incr index
    }
}

spread_pins [pin_names {bf_data[*] bf_tag[*] bf_valid bf_ready}] west $corr0_2_top $corr1_0_bottom
spread_pins [pin_names {fp_data[*] fp_tag[*] fp_valid fp_ready}] east $south_bank_top $north_bank_bottom
spread_pins [pin_names {clk rst_n bist_en bist_done bist_fail}] south $asc_right $desc_left
spread_pins [pin_names {scan_mode scan_en scan_in[*]}] north $corr_right $asc_left
spread_pins [pin_names {scan_out[*]}] north $asc_right $desc_left

# SCAN
# Flops become scan flops here because the swap fails once the power grid exists. Chains are stitched after placement.
scan_replace

save_stage floorplan
