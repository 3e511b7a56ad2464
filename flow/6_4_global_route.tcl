source [file join [file dirname [info script]] open.tcl]
read_stage 6_3_repair_scan_shift

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
# The router finds the clock nets, which keep to the clock layers, from the
# constraints. The placed wires are estimated first, since the port budgets
# count from the mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)

# GLOBAL ROUTE
# The kit's flat adjustment of a quarter left M2 and M3 crowded around the
# cell pins, where detailed routing met most of its faults (2,973 end-of-line
# and 979 shorts on M2 after its first pass), while M4 to M7 stayed under
# 13% used. M2 and M3 are reserved more, so that longer wires climb.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15
global_route -congestion_report_file $build_dir/6_4_congestion.rpt -allow_congestion -verbose

# REPAIR ON GLOBAL ROUTES
# The clock wires on their routed layers widened clk_core's skew from 78 to
# 102 ps, and func_bi fell 42 ps short on the core reset tree. Slew, setup
# and hold are repaired once more on the global routes, which then follow
# the cells that changed. Hold buffers from the earlier modes are kept.
# On the first routed database hold at FF came out 19 ps worse than on its
# global routes (+5.0 to -14.1 ps, on the ingest inputs) while setup came
# out 18 ps better, and 44 pins were over the slew limit, so hold kept a
# margin of 15 ps here. On t11b the input ports then had 51 ps of hold at
# sign-off, register D and SI pins 9 to 10 ps and the SRAMs 4 ps; registers
# now keep 10 ps and the SRAMs 15 ps (see repair_hold).
estimate_parasitics -global_routing
set_dont_use $dont_use_cells
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
repair_hold 10 15
detailed_placement
check_placement -verbose
global_connect
check_supplies
global_route -end_incremental -congestion_report_file $build_dir/6_4_congestion_incremental.rpt -allow_congestion

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check finds nothing
# and no diode is inserted.
check_antennas -report_file $build_dir/6_4_antenna.rpt

write_stage 6_4_global_route
