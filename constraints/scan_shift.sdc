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
source $constraints_dir/resets.tcl
