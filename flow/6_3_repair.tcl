source [file join [file dirname [info script]] open.tcl]
read_stage $::env(FROM_STAGE)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# The placed wires are estimated before the constraints, whose port budgets
# count from the mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
if {$::env(MODE) eq "scan_shift"} {
  release_test_controls
}
set_dont_use $dont_use_cells

# OUTPUT HOLD IN SHIFT
# The clk_cfg and clk_core trees move apart on the routed wires. On t11b,
# reg_ack had 14.2 ps of hold slack in shift at FF here and -5.4 ps at
# sign-off, so outputs take 20 ps more hold in this stage, in the flow only.
if {$::env(MODE) eq "scan_shift"} {
  set_output_delay {*}[at_mean_arrival scan_clk] -min -20 [get_ports {scan_out* in_ready out_valid out_data* out_mark* out_tag* reg_ack reg_rdata*}]
}

# REPAIR
# Every mode shares the one tree, so this mode only adds what the earlier
# modes left, mostly hold on its own paths. Only func_bi is repaired again
# on the global routes, so the other modes keep a hold margin for the
# routed wires (scan_shift ended 4.6 ps short at FF on the first routed
# database with 5). On t11b, with 12 ps everywhere, sign-off left 10.2 ps
# at register D pins, 8.8 ps at SI pins and 4.0 ps at the SRAMs at FF, and
# about 6,600 hold buffers took the block over its utilization. Registers
# therefore keep 8 ps, and the SRAMs, which lose the most on routed wires,
# keep 12 ps.
set setup_margin 10
set hold_margin 8
set sram_hold_margin 12
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin $sram_hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_stage $::env(STAGE)
