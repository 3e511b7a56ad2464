source [file join [file dirname [info script]] open.tcl]
read_stage 6_3_repair_scan_shift

source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# The router finds the clock nets, which keep to the clock layers, from the
# constraints.
set ::clock_tree_built 1
read_constraints $::env(SDC)

# GLOBAL ROUTE
# The kit's own adjustment of a quarter on every signal layer is kept.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_report_file $build_dir/6_4_congestion.rpt -allow_congestion -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check finds nothing
# and no diode is inserted.
check_antennas -report_file $build_dir/6_4_antenna.rpt

write_stage 6_4_global_route
