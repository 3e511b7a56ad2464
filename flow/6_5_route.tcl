source [file join [file dirname [info script]] open.tcl]
read_stage 6_4_global_route

# DETAILED ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $build_dir/6_5_route_drc.rpt -save_guide_updates -verbose 1
check_antennas -report_file $build_dir/6_5_antenna.rpt

write_stage 6_5_route
