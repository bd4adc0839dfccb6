source flow/settings.tcl
set build $::env(BUILD)
set views $build/views
file mkdir $views
set_thread_count $::env(THREADS)
set top $::env(TOP)
set mode $::env(MODE)
set corner $::env(CORNER)

# One corner a session, because with several loaded the timing model takes the slow corner's delays at the
# fast one too, which hides hold misses at the top.
read_lef $tech_lef
foreach lef $lef_files {
    read_lef $lef
}
define_corners $corner
foreach lib $lib_files($corner) {
    read_liberty -corner $corner $lib
}
read_db $build/final.odb
set ::clock_tree_built 1

# The timing model is written without the constraints' driving cells, and they are set again for the SDC.
# The top times its own drivers into the block's pins. With them, the clock port's buffer went into every
# arc of the model, and clk to fp_data read 53 ps longer at the slow corner on release 1.0.1's database.
set driving_cells {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    lappend ::driving_cells $args
}
read_sdc constraints/$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {[llength $driving_cells] == 0} {
    error "constraints/$mode.sdc set no driving cell"
}
set_propagated_clock [all_clocks]
read_spef -corner $corner $build/final.$corner.spef

write_timing_model -scene $corner -library_name ${top}_${mode}_$corner -cell_name $top $views/${top}_${mode}_$corner.lib
foreach arguments $driving_cells {
    set_driving_cell {*}$arguments
}
write_sdc -no_timestamp $views/$top.$mode.sdc
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
