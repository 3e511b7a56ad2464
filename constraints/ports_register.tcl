# REGISTER PORT
set cfg_outside [at_mean_arrival clk_cfg]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$cfg_outside -max 2000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 2000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs
