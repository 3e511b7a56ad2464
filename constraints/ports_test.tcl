# SCAN CHAINS
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max [expr {0.40 * $scan_period}] [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max [expr {0.40 * $scan_period}] [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# INGEST INPUTS IN SHIFT
# The ingest inputs reach only D pins of chain flops, which SE holds on SI in shift, so the tester leaves them free and they are bounded like asynchronous inputs. scripts/check_shift_exceptions.tcl checks what they reach.
set ingest_inputs [get_ports {in_valid in_first in_data* in_tag*}]
if {![info exists ingest_bound]} { set ingest_bound 833 }
set_max_delay $ingest_bound -ignore_clock_latency -from $ingest_inputs
set_false_path -hold -from $ingest_inputs ;# unsampled in shift

# FUNCTIONAL PINS IN SHIFT
# The tester drives and strobes the other functional pins on scan_clk, with the same budget as the chains.
set tester_inputs [get_ports {out_ready reg_req reg_write reg_addr* reg_wdata*}]
set tester_outputs [get_ports {in_ready out_valid out_data* out_mark* out_tag* reg_ack reg_rdata*}]
set_input_delay {*}$scan_outside -max [expr {0.40 * $scan_period}] $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max [expr {0.40 * $scan_period}] $tester_outputs
set_output_delay {*}$scan_outside -min 0 $tester_outputs
