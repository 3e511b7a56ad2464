# INGEST
set core_outside [at_mean_arrival clk_core]
set ingest_inputs [get_ports {in_valid in_first in_data* in_tag*}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $ingest_inputs
set_input_delay {*}$core_outside -min 0 $ingest_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]
