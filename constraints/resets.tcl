# RESETS
# Each reset pin is asserted with no clock and released through its own synchronizer. One clk_bi period bounds it to every clear and to the in_ready, out_valid and reg_ack gates, and no hold check applies.
if {![info exists reset_bound]} { set reset_bound 833 }

# rst_core_n is asynchronous to clk_core and to both sides of the clock switch
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n] ;# asserted at any phase

# rst_ras_n is asynchronous to clk_ras and to the FIFO's write side
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_ras_n]
set_false_path -hold -from [get_ports rst_ras_n] ;# asserted at any phase

# rst_cfg_n is asynchronous to clk_cfg and to the core's command receivers
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n] ;# asserted at any phase
