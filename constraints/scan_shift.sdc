set constraints_dir [file dirname [file normalize [info script]]]

# SCAN CLOCK
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# TEST CONTROLS
# Shift holds both tester controls high. Every clock mux then passes scan_clk, the switch holds its clk_bi gate open and its clk_sb gate shut, and every other clock gate opens through its test enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# FORWARDED CLOCK
# in_clk carries the core tree's scan_clk to the window selector, so it is timed as a clock and not as data.
create_generated_clock -name in_clk -source [get_pins u_switch.u_merge/Y] -master_clock scan_clk -divide_by 1 [get_ports in_clk]

source $constraints_dir/margins.tcl
source $constraints_dir/ports_test.tcl

# RESETS IN SHIFT
# The tester drives the resets on scan_clk, and test mode passes them straight to the registers, with the same budget as the chains.
set reset_ports [get_ports {rst_core_n rst_ras_n rst_cfg_n}]
set_input_delay {*}[at_mean_arrival scan_clk] -max [expr {0.40 * $scan_period}] $reset_ports
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $reset_ports
