set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/clocks_functional.tcl

# CORE CLOCK FROM CLK_SB
set core_period $sb_period
# clk_core is named at the switch's merge gate, where the two gated sources meet.
create_generated_clock -name clk_core -source [get_ports clk_sb] -master_clock clk_sb -divide_by 1 [get_pins u_switch.u_merge/Y]
# The clk_bi gate stays closed while the core runs from clk_sb. Holding its output low keeps clk_bi off the merge gate, so the core sees one clock.
set_case_analysis 0 [get_pins u_switch.u_gate_bi/Y]

# FORWARDED CORE CLOCK
# in_clk leaves for the window selector's ingest registers as a copy of clk_core, so it is timed as a clock and not as data.
create_generated_clock -name in_clk -source [get_pins u_switch.u_merge/Y] -master_clock clk_core -divide_by 1 [get_ports in_clk]

source $constraints_dir/margins.tcl
source $constraints_dir/ports_ingest.tcl
source $constraints_dir/ports_output.tcl
source $constraints_dir/ports_register.tcl
source $constraints_dir/resets.tcl
source $constraints_dir/crossings.tcl
source $constraints_dir/ports_test_functional.tcl
