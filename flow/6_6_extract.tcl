source [file join [file dirname [info script]] open.tcl]
read_stage $::env(FROM_STAGE)

# The kit has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(STAGE).spef
