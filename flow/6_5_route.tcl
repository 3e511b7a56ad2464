source [file join [file dirname [info script]] open.tcl]
read_stage 6_4_global_route

# DETAILED ROUTE
detailed_route -output_drc $build_dir/6_5_route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -save_guide_updates -verbose 1
check_antennas -report_file $build_dir/6_5_antenna.rpt

write_stage 6_5_route
