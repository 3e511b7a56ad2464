# SOURCE CLOCKS
# A speed grade sets bi_period and ras_period ahead of this file.
if {![info exists bi_period]} { set bi_period 833 }
if {![info exists ras_period]} { set ras_period 833 }
set sb_period 1000
create_clock -name clk_bi -period $bi_period [get_ports clk_bi]
create_clock -name clk_sb -period $sb_period [get_ports clk_sb]
create_clock -name clk_ras -period $ras_period [get_ports clk_ras]
create_clock -name clk_cfg -period 4000 [get_ports clk_cfg]

# TEST CONTROLS
# Both tester controls are low in functional use. The clock muxes then pass the functional clocks, and every clock gate follows its own enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
