# RASTERIZER OUTPUT
set ras_outside [at_mean_arrival clk_ras]
set output_bus [get_ports {out_valid out_data* out_mark* out_tag*}]
set_output_delay {*}$ras_outside -max 375 $output_bus
set_output_delay {*}$ras_outside -min 0 $output_bus
set_input_delay {*}$ras_outside -max 333 [get_ports out_ready]
set_input_delay {*}$ras_outside -min 0 [get_ports out_ready]
