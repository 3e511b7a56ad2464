source [file join [file dirname [info script]] open.tcl]
read_stage $::env(FROM_STAGE)

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, which serves both corners. They
# are read before the constraints, whose port delays count from the mean
# clock arrival on these wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/$::env(STAGE)_before.spef
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

# New and changed nets are estimated at the kit's wire values.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_constraints $::env(SDC)
if {$::env(MODE) eq "scan_shift"} {
  release_test_controls
}
set_dont_use $dont_use_cells

# ECO ROUND
# Setup and hold are repaired on the extracted wires. Only new and resized
# cells may move, and the nets whose pins changed lose their wires, so that
# the router redraws just those.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set before [net_pins]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 3
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
check_supplies

set after [net_pins]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "ECO: $touched nets rerouted"
global_route -end_incremental -congestion_report_file $build_dir/$::env(STAGE)_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $build_dir/$::env(STAGE)_drc.rpt -verbose 1
check_antennas -report_file $build_dir/$::env(STAGE)_antenna.rpt

write_stage $::env(STAGE)
