# SCAN PORTS
# scan_en is low in functional use, so the chains hold still and the tester keeps the scan ports steady. Each port is timed against the clock of its chain, chains 0 to 13 in clk_core, 14 in clk_cfg and 15 in clk_ras, at that clock's mean arrival with an outside delay of 5%.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max [expr {0.05 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.05 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set cfg_outside [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_outside -max [expr {0.05 * 4000}] [get_ports {scan_in[14]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$cfg_outside -max [expr {0.05 * 4000}] [get_ports {scan_out[14]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[14]}]

set ras_outside [at_mean_arrival clk_ras]
set_input_delay {*}$ras_outside -max [expr {0.05 * $ras_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ras_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ras_outside -max [expr {0.05 * $ras_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ras_outside -min 0 [get_ports {scan_out[15]}]
