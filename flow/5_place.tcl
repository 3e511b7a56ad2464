source [file join [file dirname [info script]] open.tcl]
read_stage 4_scan

# PARASITIC ESTIMATES
source $platform_dir/setRC.tcl
# The kit estimates clock wires at 51 ohm/um, and the tree will be routed on M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# CONSTRAINTS
read_constraints $::env(SDC)
if {$::env(MODE) eq "scan_shift"} {
  release_test_controls
}
check_constraints $build_dir/5_place_check_setup.rpt
set_dont_use $dont_use_cells

# PORT BUFFERS
# Every port that switches meets a buffer of its own. The tool leaves out
# inputs under case analysis, so scan_en and test_mode are freed for it, and
# it would put a data buffer on scan_clk, which is no clock in the
# functional modes, and on the forwarded clock in_clk: both are taken off
# while it runs. scan_clk then gets an LVT clock buffer, and the tree stage
# gives in_clk one. The scan ports get theirs when the chains are stitched.
set block [ord::get_db_block]
set held_ports {}
foreach name {scan_clk in_clk} {
  set bterm [$block findBTerm $name]
  lappend held_ports [list $bterm [$bterm getNet]]
  $bterm disconnect
}
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
foreach held $held_ports {
  lassign $held bterm net
  $bterm connect $net
}
insert_buffer -net [[[$block findBTerm scan_clk] getNet] getName] -buffer_cell BUFx4f_ASAP7_75t_L \
  -buffer_name scan_clk_buffer
if {$::env(MODE) ne "scan_shift"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block, and
# repair_design leaves tie nets alone. The tie-high net to the clock
# switch's set pins reached 0.78 ns of slew on the routed layout, so every
# tied pin gets a tie cell of its own.
foreach tie [list $tie_high $tie_low] {
  repair_tie_fanout [get_lib_pins */[join $tie /]]
}

# REPAIR
estimate_parasitics -placement
repair_design

# TEST CONTROL NETS
# The functional modes hold scan_en and test_mode by case analysis, and
# repair_design leaves a constant net alone, which left scan_en with 6,000
# loads on one wire. Both are freed for a second repair that buffers them.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
global_connect
check_supplies

# DETAILED PLACEMENT
# A failed legalization keeps the global placement for inspection.
if {[catch {detailed_placement} message]} {
  write_stage 5_place_failed
  error $message
}
check_placement -verbose

write_stage 5_place
