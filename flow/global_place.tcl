source flow/common.tcl
load_stage pdn
source flow/wire_rc.tcl
set_dont_use $place_dont_use

# TIE CELLS AND PORT BUFFERS
# Synthesis leaves one tie cell for each constant, so every flop without reset and every tied macro pin hang
# on one net across the die. Each of those inputs gets a tie cell of its own.
set cell_library [file rootname [file tail [lindex $lib_files(slow) 0]]]
foreach {cell port} [concat $tie_high $tie_low] {
    repair_tie_fanout $cell_library/$cell/$port
}
# One tie cell takes the design's own name, which would capture the bench's references to the top in a netlist.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getName] eq $::env(TOP)} {
        $inst rename tie_$::env(TOP)
    }
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_connect

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven
global_connect
estimate_parasitics -placement

# CHECKS
check_macros
check_supplies

save_stage global_place
