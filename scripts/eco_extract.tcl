source flow/settings.tcl

read_db build/sf_slice/eco_round.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/sf_slice/eco.spef
