source [file join [file dirname [info script]] 6_open.tcl]
read_stage $::env(FROM_STAGE)
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# PARASITICS
# Every session reads the extraction of the routed database. Nets that an
# earlier session changed keep their old values, and the nets it created
# have no wire until they are routed (EST-0027), which shortens their delay
# and errs towards more hold repair.
proc read_extracted {} {
  read_spef $::env(SPEF)
}
read_extracted
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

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
read_extracted
set_dont_use $dont_use_cells

set label "$::env(MODE) at $::env(CORNER)"
proc slack_line {} {
  if {$::env(CORNER) eq "ff"} {
    return "hold [format %.1f [worst_slack -min]] ps"
  }
  return [format "setup %.1f ps, slew %d, capacitance %d, fanout %d" [worst_slack -max] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [fanout_violations]]
}

# The fanout count of the timer crashes in this build (CheckFanouts), so the
# violators are counted from the report.
proc fanout_violations {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  return [regexp -all -line {\(VIOLATED\)} $text]
}
puts "ECO $label before: [slack_line]"

# CELLS AND NET PINS BEFORE THE REPAIR
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] \
      "[[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]"
  }
  return $places
}

# A pin counts as changed when its cell is resized, flipped or moved, so
# that no wire is kept on a pin shape that has gone.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]\
        [$inst getOrient] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# REPAIR
# Hold is repaired at the fast corner to the margins of the repair stage
# (8 ps at register inputs, 12 ps at the SRAMs). The switch ECO gives a
# smaller margin (HOLD_MARGIN_PS), below the released layout's worst hold,
# so that it repairs only the paths that it made. The slow corner then
# repairs setup below the repair stage's 10 ps and any slew, capacitance or
# fanout miss. Each corner has a session of its own, as in the report
# stages, because two corners in one session mix clk_core's latencies.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN_PS)] ? $::env(HOLD_MARGIN_PS) : 8}]
set sram_hold_margin [expr {$hold_margin + 4}]
set setup_margin 10
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]
if {$::env(CORNER) eq "ff"} {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] $sram_clocks
  set needed [expr {[worst_slack -min] < $hold_margin}]
  set_clock_uncertainty -hold $hold_uncertainty $sram_clocks
} else {
  set needed [expr {[worst_slack -max] < $setup_margin || [sta::max_slew_violation_count] > 0 || \
    [sta::max_capacitance_violation_count] > 0 || [fanout_violations] > 0}]
}
if {!$needed} {
  puts "ECO $label: nothing to repair"
  write_stage $::env(STAGE)
  exit
}

set cells_before [cell_places]
set pins_before [net_pins]
global_route -start_incremental
if {$::env(CORNER) eq "ff"} {
  repair_hold $hold_margin $sram_hold_margin
} else {
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}

# LEGALIZE NEW AND RESIZED CELLS
set cells_repaired [cell_places]

# On a filled database (the switch ECO starts from release 1.0's final one)
# the fill within 2 um of each new or resized cell comes out, so that the
# legalizer finds sites next to it. The final stage fills again. On the
# release 1.3 ECO a hold buffer found no site within 2 um among locked cells
# (DPL-0036), so a failed legalization clears the fill within 5 um, then
# 10 um, and tries again.
set boxes {}
dict for {name place} $cells_repaired {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $place} continue
  lappend boxes [[$block findInst $name] getBBox]
}
set fill_removed 0
foreach margin_um {2 5 10} {
  set margin [expr {$margin_um * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach area $boxes {
      if {[$box xMax] > [$area xMin] - $margin && [$box xMin] < [$area xMax] + $margin &&
          [$box yMax] > [$area yMin] - $margin && [$box yMin] < [$area yMax] + $margin} {
        odb::dbInst_destroy $inst
        incr fill_removed
        break
      }
    }
  }
  if {$fill_removed > 0} {
    puts "ECO $label: $fill_removed fillers removed within $margin_um um of [llength $boxes] new or changed cells"
    set cells_repaired [cell_places]
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] eq [dict get $cells_repaired $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$failed} break
  if {$margin_um == 10} {
    error "ECO $label: legalization failed with the fill cleared within 10 um: $message"
  }
  puts "ECO $label: legalization failed with the fill cleared within $margin_um um"
}
check_placement -verbose
global_connect
check_supplies

# CHANGED NETS
set changed 0
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  incr changed
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build_dir/$::env(STAGE)_congestion.rpt

set added 0
foreach name [dict keys $cells_repaired] {
  if {![dict exists $cells_before $name]} {
    incr added
  }
}
puts "ECO $label after: [slack_line], $added cells added, $changed nets to route"
write_stage $::env(STAGE)
