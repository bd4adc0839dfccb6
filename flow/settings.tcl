# KIT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set tech_lef $platform/lef/sg13g2_tech.lef
set lef_files [list $platform/lef/sg13g2_stdcell.lef]
foreach master $macro_masters {
    lappend lef_files $sram_views/lef/$master.lef
}

# The SRAM views come from the kit's own library because the platform lacks the two-port macro.
set corner_suffix {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_suffix {slow slow_1p08V_125C fast fast_1p32V_m55C}
foreach {corner suffix} $corner_suffix {
    set lib_files($corner) [list $platform/lib/sg13g2_stdcell_$suffix.lib]
}
foreach {corner suffix} $macro_suffix {
    foreach master $macro_masters {
        lappend lib_files($corner) $sram_views/lib/${master}_$suffix.lib
    }
}

# TIMING
set modes {func scan_shift bist}

# SYNTHESIS
set clock_period 11.36
set synth_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# FLOORPLAN
proc snap {value pitch {rounding round}} {
    set steps [tcl::mathfunc::$rounding [expr {$value / $pitch}]]
    return [format %.3f [expr {$steps * $pitch}]]
}
set site CoreSite
set site_width 0.48
set row_height 3.78

set macro_size(RM_IHPSG13_1P_2048x64_c2_bm_bist) {784.48 626.7}
set macro_size(RM_IHPSG13_2P_256x32_c2_bm_bist) {702.83 136.97}
lassign $macro_size(RM_IHPSG13_1P_2048x64_c2_bm_bist) bank_width bank_height
lassign $macro_size(RM_IHPSG13_2P_256x32_c2_bm_bist) corr_width corr_height
set macro_area [expr {4 * $bank_width * $bank_height + 6 * $corr_width * $corr_height}]

# The outline follows from the cell area of the routed design. Synthesis gave the cell area, flop count and
# tied inputs below, without buffers. A scan flop adds 14.5 um2 (sdfrbpq_1 over dfrbpq_1), every tied input
# gets a tie cell of 7.3 um2, and the plan's 1,300 hold cells take 16.3 um2 each (dlygate4sd3_1). The clock
# tree, the fanout splits and timing repair added 64,000 um2 beyond those in the last global route.
set synth_area 512522.0
set synth_flops 4374
set tied_inputs 5707
set tree_area 64000.0
set after_placement [expr {1300 * 16.3296 + $tree_area}]
set cell_area [expr {$synth_area + $synth_flops * (63.504 - 48.9888) + ($tied_inputs - 2) * 7.2576 + $after_placement}]
set utilization 0.50
set aspect 1.6

set free_area [expr {$cell_area / $utilization}]
set core_area [expr {$macro_area + $free_area}]
set core_width [snap [expr {sqrt($aspect * $core_area)}] $site_width]
set core_height [snap [expr {$core_area / $core_width}] $row_height]
set strip_height [snap [expr {0.1 * $free_area / $core_width}] $row_height]
set core_margin_x [expr {20 * $site_width}]
set core_margin_y [expr {2 * $row_height}]
set die_width [format %.3f [expr {$core_width + 2 * $core_margin_x}]]
set die_height [format %.3f [expr {$core_height + 2 * $core_margin_y}]]

# The bank array fills the width right of the correlation column, and V1 takes 70% of what is left. About 340
# nets join each facing channel to the central channel through V1, which needs some 260 tracks a vertical layer
# with Metal2 and Metal4 each 15% kept back and the grid's via stacks in the way. V2 carries far fewer.
set spare_width [expr {$core_width - $corr_width - 2 * $bank_width}]
set array_top [expr {$core_height - $strip_height}]
set facing_depth 100.0
set back_gap 10.0

set asc_x [snap [expr {$corr_width + 0.7 * $spare_width}] $site_width]
set desc_x [snap [expr {$core_width - $bank_width}] $site_width floor]
set north_y [snap [expr {$array_top - $bank_height}] $row_height floor]
set corr0_1_y [snap [expr {$corr_height + $facing_depth}] $row_height ceil]
set corr0_2_y [snap [expr {$corr0_1_y + $corr_height + $back_gap}] $row_height ceil]
set corr1_2_y [snap [expr {$array_top - $corr_height}] $row_height floor]
set corr1_1_y [snap [expr {$corr1_2_y - $facing_depth - $corr_height}] $row_height floor]
set corr1_0_y [snap [expr {$corr1_1_y - $back_gap - $corr_height}] $row_height floor]

# Instance, origin in the core and orientation. MX turns a macro's pins to face north.
set macro_places [list \
    u_corr0_0 0 0 MX \
    u_corr0_1 0 $corr0_1_y R0 \
    u_corr0_2 0 $corr0_2_y MX \
    u_corr1_0 0 $corr1_0_y R0 \
    u_corr1_1 0 $corr1_1_y MX \
    u_corr1_2 0 $corr1_2_y R0 \
    u_asc1 $asc_x 0 MX \
    u_asc0 $asc_x $north_y R0 \
    u_desc1 $desc_x 0 MX \
    u_desc0 $desc_x $north_y R0]
# Density caps, in percent, of the north strip, of V1 and V2 outside the central channel and of ch1 and ch3
set strip_density 30
set strip_window 200.0
set channel_density 20
set facing_density 35

# Rows stay this far from every macro edge, and further in front of the pin edges for pin access.
set macro_halo 2.4
set pin_halo 10.0
set signal_layers Metal1-Metal5

# POWER GRID
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 37.8
set core_strap_width 1.0
set core_strap_pitch 151.2
set macro_strap_width 1.0
set macro_strap_pitch 30.24
set macro_strap_offset 3.78

# PLACEMENT
set place_density 0.68
set place_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set port_buffer sg13g2_buf_4

# SCAN
# The mode register stays off the chains and holds through shift, because a shift would move every memory's
# BIST enable outside reset, one edge after a self-test access.
set scan_held_out {bist_mode$*}

# Global-route capacity kept back per layer. About 340 nets join ch1 to the central channel through V1. On
# the first outline its 231 tracks a layer gave only 277 on Metal2 and Metal4 with 0.65 kept back on Metal2.
# V1 is now 169 um wide, 352 tracks a layer, and Metal2 keeps back 45% so that detailed routing finds room
# beside the cell pins; the global route stayed free of overflow with it (run groute_adj). The horizontal
# wires out of ch3 into V1 overflowed by one or two a cell with half of Metal3 kept back, so Metal3 keeps
# back 35%.
set route_adjustments {Metal2 0.45 Metal3 0.35 Metal4 0.15 Metal5 0.15}

# EXTRACTION
# The routed database is extracted as sign-off extracts it: the kit's pattern rules, which hold one nominal
# corner, with the cut resistances that sign-off's parasitics step sets, and capacitance scaled by 1.12 at the
# slow corner and 0.88 at the fast one. The flow's own extraction then gives sign-off's slack.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extraction_cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set extraction_scale {slow 1.12 fast 0.88}

# ECO
# Rounds of repair, each followed by an incremental route and a new extraction, until the design is clean.
set eco_rounds 2
set eco_hold_margin 0.03
set eco_setup_margin 0.05
set eco_slew_margin 15
set eco_cap_margin 15

# SIZE
# Placed cells of the routed design at CORR_WIDTH 10, derived in the plan from the synthesized netlist and the
# cells that the flow adds.
set planned_cells 48300
set planned_cells_tolerance 1000
