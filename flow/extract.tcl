source flow/settings.tcl
set_thread_count $::env(THREADS)

# Run in a session of its own, because the extraction rewrites the routed wires of the database that it
# reads, and the detailed router then stops on non-orthogonal Metal1 and Metal2 segments (DRT-1010).
read_db $::env(EXTRACT_DB)
set tech [ord::get_db_tech]
dict for {layer ohms} $extraction_cuts {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
