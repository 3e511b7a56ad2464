# SCAN PORTS
# scan_en is low in functional use, so the chains hold still and the tester keeps the scan ports steady. Both are timed at the core clock's mean arrival with an outside delay of 5%, and the chains of clk_cfg and clk_ras meet them through the crossing bounds, whose 833 ps a 40% budget left too short for the wire to the clk_cfg chain.
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max [expr {0.05 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max [expr {0.05 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
