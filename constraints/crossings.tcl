# CLOCK CROSSINGS
# Every crossing ends in a two-flop synchronizer, or in data held still while a synchronized control moves. Each is bounded by one period of the fastest clock, without clock latency, so that a held word or a Gray pointer settles within one cycle on either side. The receiver samples at any phase, so no hold check applies.
if {![info exists crossing_bound]} { set crossing_bound 833 }

# Register port and core
# Commands cross as toggles with their data held until the core takes them
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core] ;# sampled at any phase
# The status snapshot is held while its request toggle crosses
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg] ;# sampled at any phase

# Output FIFO
# Gray write pointer, held FIFO words and the core reset into the read side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ras]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ras] ;# sampled at any phase
# Gray read pointer and the rasterizer reset into the write side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ras] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ras] -to [get_clocks clk_core] ;# sampled at any phase

# Clock switch select
# CTRL.RATE is synchronized into the clk_bi side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_bi]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_bi] ;# sampled at any phase
# CTRL.RATE is synchronized into the clk_sb side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_sb]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_sb] ;# sampled at any phase
# The select register and core reset are synchronized into the clk_bi side. In func_bi both clocks come from one source, and the bound stands in for the synchronous check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_bi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_bi] ;# sampled at any phase
# The select register and core reset are synchronized into the clk_sb side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sb] ;# sampled at any phase

# Clock switch suspect
# A side that suspects a stopped source restarts the select register's settle cycles through a reset synchronizer in clk_core. In func_bi the clk_bi side's flop and clk_core come from one source, and the bound stands in for the synchronous check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_bi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_bi] -to [get_clocks clk_core] ;# sampled at any phase
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_sb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_sb] -to [get_clocks clk_core] ;# sampled at any phase

# Clock switch handshake
# The clk_bi gate enable is synchronized into the clk_sb side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_bi] -to [get_clocks clk_sb]
set_false_path -hold -from [get_clocks clk_bi] -to [get_clocks clk_sb] ;# sampled at any phase
# The clk_sb gate enable is synchronized into the clk_bi side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_sb] -to [get_clocks clk_bi]
set_false_path -hold -from [get_clocks clk_sb] -to [get_clocks clk_bi] ;# sampled at any phase

# Clock switch status
# SILENT from the clk_bi side is synchronized into the register port
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_bi] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_bi] -to [get_clocks clk_cfg] ;# sampled at any phase
# CLOCK and SILENT from the clk_sb side are synchronized into the register port
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_sb] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_sb] -to [get_clocks clk_cfg] ;# sampled at any phase
