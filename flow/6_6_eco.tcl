source [file join [file dirname [info script]] open.tcl]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]

# EXTRACTED PARASITICS
# Extraction rewrites every wire in place and drops the router's patches, so
# it runs in a session of its own, and this one keeps the wires as routed.
set flow_dir [file dirname [info script]]
if {$round == 1} {
  exec openroad -no_init -exit [file join $flow_dir 6_6_extract.tcl] \
    >@ stdout 2>@ stderr
  # The rule check of the database before the ECO (see FAULTS).
  exec env CHECK_STAGE=$::env(FROM_STAGE) CHECK_REPORT=$build_dir/$::env(STAGE)_check_before.rpt \
    openroad -no_init -exit [file join $flow_dir 6_6_check.tcl] >@ stdout 2>@ stderr
}
set spef $build_dir/$::env(STAGE).spef

read_stage $::env(FROM_STAGE)
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {$round == 1} {
  # The timer takes the SDC's port loads only with parasitics read after it,
  # so the SPEF is read on both sides of the constraints.
  proc read_extracted {} {
    foreach corner {ss ff} {
      read_spef -corner $corner $::spef
    }
  }
  read_extracted

  # The resizer sizes its buffers with the kit's wire values. Nets that it
  # creates or splits are timed without wire until they are routed (EST-0027).
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5

  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  if {$::env(MODE) eq "scan_shift"} {
    release_test_controls
  }
  read_extracted
  set_dont_use $dont_use_cells
  puts "ECO $::env(MODE) before: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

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

  remove_fillers
  set cells_before [cell_places]
  set pins_before [net_pins]

  # REPAIR
  # A tie cell that drives more than one pin gets replaced by one tie cell for
  # each pin, because repair_design leaves tie nets alone. Synthesis left one
  # tie-high cell for every set pin of the clock switch and the reset
  # synchronizers, and its net ran to 0.87 ns of slew.
  global_route -start_incremental
  foreach tie [list $tie_high $tie_low] {
    lassign $tie master_name pin_name
    set shared 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} continue
      set net [[$inst findITerm $pin_name] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
        set shared 1
      }
    }
    if {$shared} {
      repair_tie_fanout [get_lib_pins */$master_name/$pin_name]
    }
  }
  repair_design
  set hold_margin 6
  repair_timing -hold -hold_margin $hold_margin

  # LEGALIZE NEW AND RESIZED CELLS
  set cells_repaired [cell_places]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] eq [dict get $cells_repaired $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  check_supplies
  puts "ECO $::env(MODE) repaired: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

  # CHANGED NETS
  set rerouted [dict create]
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    dict set rerouted $name 1
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $build_dir/$::env(STAGE)_congestion.rpt
} else {
  # The first round took the wires off the nets that its faults named.
  set rerouted [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set rerouted [$net getName] 1
    }
  }
}

# FIXED WIRING FOR THE ROUTER
# With every untouched net's guides cleared, the router's first pass still
# took up every routed net in its regions, at the pace and memory of a full
# route (10% in 7 minutes, 15.6 GB). While it runs, each net that keeps its
# wire is therefore made a special net with its wire's shapes, and its wire,
# guides and pins are taken off. The router crashes writing access points for
# pins on special nets, which is why the pins come off too. All of it is put
# back after the run.
foreach layer [[[ord::get_db] getTech] getLayers] {
  set layer_of([$layer getId]) $layer
}

proc wire_shapes {net} {
  global layer_of
  set wire [$net getWire]
  set shapes {}
  set layer NULL
  set start 0
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    set opcode [$wire getOpcode $i]
    switch [expr {$opcode & 0x1f}] {
      0 {
        set layer $layer_of([$wire getData $i])
        set start 2
      }
      4 - 5 {
        if {($opcode & 0x1f) == 4} {
          set x [$wire getData $i]
        } else {
          set y [$wire getData $i]
        }
        if {$start > 0} {
          incr start -1
          continue
        }
        set shape [$wire getShape $i]
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      7 - 8 {
        set shape [$wire getShape $i]
        set via [expr {($opcode & 0x1f) == 8 ? [$shape getTechVia] : [$shape getVia]}]
        lappend shapes [list $via $x $y]
        set layer [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
      14 {
        # odb returns an empty shape for a patch, so it is read from the
        # wire's operands, which count from the last point.
        lappend shapes [list $layer \
          [expr {$x + [$wire getData $i]}] [expr {$y + [$wire getData [expr {$i + 1}]]}] \
          [expr {$x + [$wire getData [expr {$i + 2}]]}] [expr {$y + [$wire getData [expr {$i + 3}]]}]]
      }
      3 - 9 - 10 - 11 - 12 - 15 - 16 - 17 {}
      default {
        error "[$net getName]: wire code [format 0x%02x $opcode] at $i is not read"
      }
    }
  }
  return $shapes
}

set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $rerouted [$net getName]]} continue
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $net] {
    odb::dbSBox_create $swire {*}$shape NONE
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set held_guides($net) $guides
  $net clearGuides
  $wire detach
  set held_wire($net) $wire
  set held_pins($net) [$net getITerms]
  foreach iterm $held_pins($net) {
    $iterm disconnect
  }
  $net setSpecial
  lappend held $net
}
puts "ECO $::env(MODE) round $round: [dict size $rerouted] nets to route, [llength $held] keep their wires"

# DETAILED ROUTE
# The router is stepped by hand (-single_step_dr, a development option),
# since its stock second and third passes redraw every changed net again.
# The first pass uses large regions and repairs its own faults longer, and
# the later passes work only where faults are left. Each step: region size
# in gcells, offset, maze passes, fault, marker and fixed-shape costs, marker
# decay, rip-up (1 every net, 0 nets at faults), guides followed.
set drc_report $build_dir/$::env(STAGE)_drc_$round.rpt
detailed_route -output_drc $drc_report -single_step_dr -verbose 1
drt::step_dr 28 0 16 8 32 8 0.95 1 true
foreach offset {-2 -5 0 -3 -1 -4 -6} {
  drt::step_dr 7 $offset 8 8 32 8 0.95 0 false
}
drt::step_end
set violations [detailed_route_num_drvs]

# odb puts each new guide first, so the guides go back in reverse order.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  foreach iterm $held_pins($net) {
    $iterm connect $net
  }
  $held_wire($net) attach $net
  foreach guide [lreverse $held_guides($net)] {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::Rect box $x1 $y1 $x2 $y2] $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $to_term
  }
}
puts "ECO $::env(MODE) round $round: $violations violations"

# FAULTS AND LATER ROUNDS
# A fault against a held wire outlasts every pass, since only the router's
# own nets move. The router's count also misses faults against held wires:
# on t13 it reported none, while signoff found three corner-spacing faults
# between routed and held nets. The restored database is therefore checked
# by the router's rule checker in a session of its own, and a fault counts
# when it is not in the same check of the database before the ECO, whose
# 637 markers on t13 signoff does not count. Only nets whose pins changed
# were routed again, in this round or an earlier one, so every new marker
# lies on or beside them. Both nets
# of each fault lose their wires and are routed in a new session, because
# the router keeps its view of the first run's nets within one session
# (DRT-0218 on a second run). The fourth round must end clean.
set last_round 4
set check_before $build_dir/$::env(STAGE)_check_before.rpt

proc run_check {stage report} {
  exec env CHECK_STAGE=$stage CHECK_REPORT=$report \
    openroad -no_init -exit [file join $::flow_dir 6_6_check.tcl] >@ stdout 2>@ stderr
  if {![file exists $report]} {
    error "the rule check of $stage wrote no report"
  }
}

# Each marker as type, nets and box. Net names keep their escapes, as the
# database names them.
proc read_markers {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers {}
  set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = ([^\n]*)}
  foreach {_ type sources box} [regexp -all -inline $pattern $text] {
    set nets {}
    foreach {_ name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend nets $name
    }
    lappend markers [list $type [lsort $nets] $box]
  }
  set count [regexp -all {violation type:} $text]
  if {$count != [llength $markers]} {
    error "$report: [llength $markers] of $count markers read"
  }
  return $markers
}

proc faulty_nets {faults} {
  set nets {}
  foreach fault $faults {
    lappend nets {*}[lindex $fault 1]
  }
  return [lsort -unique $nets]
}

set faults {}
if {$violations > 0} {
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  foreach {_ name} [regexp -all -inline {net:(\S+)} $text] {
    lappend faults [list router [list $name] {}]
  }
} else {
  write_stage $::env(STAGE)_restored
  set check_after $build_dir/$::env(STAGE)_check_$round.rpt
  run_check $::env(STAGE)_restored $check_after
  file delete $build_dir/$::env(STAGE)_restored.odb
  set before [read_markers $check_before]
  foreach marker [read_markers $check_after] {
    if {$marker ni $before} {
      lappend faults $marker
    }
  }
  puts "ECO $::env(MODE) round $round: [llength $faults] new faults in the rule check"
}

if {[llength $faults] > 0} {
  if {$round >= $last_round} {
    error "round $round left [llength $faults] faults: [faulty_nets $faults]"
  }
  foreach name [faulty_nets $faults] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "fault names $name, which is not a net of the block"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_stage $::env(STAGE)_unrouted
  exec env FROM_STAGE=$::env(STAGE)_unrouted ECO_ROUND=[expr {$round + 1}] \
    openroad -no_init -exit [info script] >@ stdout 2>@ stderr
  exit
}

check_antennas -report_file $build_dir/$::env(STAGE)_antenna.rpt
write_stage $::env(STAGE)
