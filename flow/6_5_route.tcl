source [file join [file dirname [info script]] open.tcl]
read_stage 6_4_global_route

# DETAILED ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Each iteration writes its faults, so a run that does not converge shows where.
detailed_route -output_drc $build_dir/6_5_route_drc.rpt -drc_report_iter_step 1 -save_guide_updates -verbose 1
check_antennas -report_file $build_dir/6_5_antenna.rpt

write_stage 6_5_route
