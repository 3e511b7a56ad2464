# SCAN CHAINS
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max [expr {0.40 * $scan_period}] [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max [expr {0.40 * $scan_period}] [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PINS IN SHIFT
set tester_inputs [get_ports {in_valid in_first in_data* in_tag* out_ready reg_req reg_write reg_addr* reg_wdata*}]
set tester_outputs [get_ports {in_ready out_valid out_data* out_mark* out_tag* reg_ack reg_rdata*}]
# The tester holds every functional input steady during shift and strobes none of the functional outputs, so these pins have no budget on scan_clk. A bound of one clk_bi period, looser than any functional budget, keeps their paths timed.
set_max_delay 833 -ignore_clock_latency -from $tester_inputs
# Functional outputs toggle with the chains and are bounded like the inputs.
set_max_delay 833 -ignore_clock_latency -to $tester_outputs
