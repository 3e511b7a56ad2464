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
# The tester drives the resets on scan_clk, and test mode passes them straight to the registers, with the same budget as the chains. No output port reads them combinationally, so their hold checks to the registers stay.
set reset_ports [get_ports {rst_core_n rst_ras_n rst_cfg_n}]
set_input_delay {*}[at_mean_arrival scan_clk] -max [expr {0.40 * $scan_period}] $reset_ports
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $reset_ports

# CROSSINGS IN SHIFT
# The domains share scan_clk only in test, where their trees end up to 330 ps apart at FF, so paths between them carry hold misses that shift never sees. Hold is cut on three groups, and the shift period still bounds their setup. scripts/check_shift_exceptions.tcl proves each group against the chains.
# First stages of the synchronizers and the reset synchronizers are left off the chains, and nothing that shift uses reads them.
set unscanned_inputs [get_pins -regexp {.*\.stage(\[[0-9]+\])?\$_DFF_P(N0)?_/(D|RESETN)}]
set_false_path -hold -to $unscanned_inputs ;# off the chains, unread in shift
# Configuration and kernel words are loaded into clk_core from clk_cfg. SE holds every scan flop on SI in shift, so their D pins capture nothing.
set core_copies [get_pins {cfg_*/D kernel_data*/D kernel_address*/D core_rate*/D u_lane*.kernel_select*/D}]
set_false_path -hold -from [get_cells {rate_cfg* u_registers.factor* u_registers.start_sample* u_registers.start_numerator* u_registers.segments* u_registers.points* u_registers.trig_sample* u_registers.trig_enable* u_registers.ctrl_kset* u_registers.kernel_word* u_registers.kernel_target* u_registers.kernel_lanes*}] -to $core_copies ;# D unsampled in shift
