source [file join [file dirname [info script]] 6_open.tcl]
source [file join [file dirname [info script]] 6_clocks.tcl]
read_stage $::env(STAGE)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# PARASITICS
# Routed wires are extracted, global routes and placed cells estimated.
# They come before the constraints, whose port budgets count from the mean
# clock arrival on these wires, and are loaded once more after them, since
# the timer takes the SDC's port loads only with parasitics read later.
proc load_parasitics {} {
  global build_dir platform_dir
  if {[grt::have_detailed_route [ord::get_db_block]]} {
    set spef $build_dir/$::env(STAGE)_$::env(MODE)_$::env(CORNER).spef
    if {![file exists $spef]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $spef
    }
    read_spef $spef
    return extracted
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "global routes"
  }
  estimate_parasitics -placement
  return placement
}
file delete $build_dir/$::env(STAGE)_$::env(MODE)_$::env(CORNER).spef
load_parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC)
if {$::env(MODE) eq "scan_shift"} {
  release_test_controls
  # The test clock muxes and the switch's gates gate scan_clk with test_mode
  # in NAND2 cells, where the timer infers clock gating checks once test_mode
  # is free. The tester holds test_mode high through shift and sign-off
  # holds it by case analysis, so these checks are left out, or hold repair
  # would delay test_mode by some 4 ns.
  set_disable_inferred_clock_gating [get_cells {u_mux_*.u_nand_test u_mux_*.u_nand_functional u_mux_*.u_select}]
  set_disable_inferred_clock_gating [get_cells -quiet {u_switch.u_gate_bi_nand u_switch.u_gate_sb_nand}]
}
set source [load_parasitics]

source [file join [file dirname [info script]] 6_check_setup.tcl]
check_mode_constraints $build_dir/$::env(STAGE)_$::env(MODE)_check_setup.rpt

clock_report $build_dir/$::env(STAGE)_$::env(MODE)_$::env(CORNER).rpt \
  "$::env(MODE) at $::env(CORNER) on $::env(STAGE), parasitics from $source" $::env(CORNER)

# SIZE
set instances [llength [[ord::get_db_block] getInsts]]
set channel [open $build_dir/$::env(STAGE)_$::env(MODE)_$::env(CORNER).rpt a]
puts $channel "instances $instances"
close $channel
report_design_area >> $build_dir/$::env(STAGE)_$::env(MODE)_$::env(CORNER).rpt
