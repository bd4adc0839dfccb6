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
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $build/final.$corner.spef

write_timing_model -scene $corner -library_name ${top}_${mode}_$corner -cell_name $top $views/${top}_${mode}_$corner.lib
write_sdc -no_timestamp $views/$top.$mode.sdc
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
