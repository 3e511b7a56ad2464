source [file join [file dirname [info script]] open.tcl]
read_stage $::env(FROM_STAGE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# WIRES AS ROUTED
# Extraction rewrites every wire in place and drops the router's patches,
# so each wire is copied first. The copies go back on the nets that keep
# their routing.
set routed_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  set copy [odb::dbWire_create $block]
  $copy append $wire
  dict set routed_wires [$net getName] $copy
}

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

# The resizer sizes its buffers with the kit's wire values. Nets that it
# creates or splits are timed without wire until they are routed (EST-0027).
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_constraints $::env(SDC)
if {$::env(MODE) eq "scan_shift"} {
  release_test_controls
}
set_dont_use $dont_use_cells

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
# the net's old wire is never kept on a pin shape that has gone.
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

set cells_before [cell_places]
set pins_before [net_pins]

# REPAIR
# Synthesis leaves one tie-high and one tie-low cell for the whole block,
# and the tie-high net (every tied set pin of the clock switch and the
# reset synchronizers) ran to 0.87 ns of slew. repair_design leaves tie
# nets alone, so each tied pin gets a tie cell of its own first.
global_route -start_incremental
foreach tie [list $tie_high $tie_low] {
  repair_tie_fanout [get_lib_pins */[join $tie /]]
}
repair_design
set setup_margin 5
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
}
repair_timing -hold -hold_margin 3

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

# CHANGED NETS
# Every other net gets its wire as routed back.
set rerouted [dict create]
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  dict set rerouted $name 1
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[dict exists $routed_wires $name]} {
    [dict get $routed_wires $name] attach $net
    if {[dict exists $rerouted $name]} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
dict for {name copy} $routed_wires {
  if {[$block findNet $name] eq "NULL"} {
    odb::dbWire_destroy $copy
  }
}
global_route -end_incremental -congestion_report_file $build_dir/$::env(STAGE)_congestion.rpt

# FIXED WIRING FOR THE ROUTER
# The router's first pass redraws every routed net in reach, and every net
# that has a guide, so an ECO on the full database redraws the whole block.
# For each run, every net that keeps its wire becomes a special net whose
# shapes are those of its wire, and its wire, guides and pins are taken off.
# The router crashes writing access points for pins on special nets, which
# is why the pins come off too. All of it is put back after the run.
foreach layer [$tech getLayers] {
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

proc hold_wiring {rerouted} {
  global held_wire held_guides held_pins
  set held {}
  foreach net [[ord::get_db_block] getNets] {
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
  return $held
}

proc release_wiring {held} {
  global held_wire held_guides held_pins
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm $held_pins($net) {
      $iterm connect $net
    }
    $held_wire($net) attach $net
    foreach guide $held_guides($net) {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::Rect box $x1 $y1 $x2 $y2] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $to_term
    }
  }
  array unset held_wire
  array unset held_guides
  array unset held_pins
}

# DETAILED ROUTE
# The router is stepped by hand (-single_step_dr, a development option): its
# stock second and third passes redraw every changed net again and took as
# long as the first. Here the first pass uses large regions and repairs its
# own faults longer, and the later passes work only where faults are left.
# A fault against fixed wiring can outlast every pass, so the held nets that
# the faults name are routed again in a second round.
# Each step: region size in gcells, offset, maze passes, fault, marker and
# fixed-shape costs, marker decay, rip-up (1 every net, 0 nets at faults),
# guides followed.
set steps {
  {28 0 16 8 32 8 0.95 1 true}
  {7 -2 8 8 32 8 0.95 0 false}
  {7 -5 8 8 32 8 0.95 0 false}
  {7 0 8 8 32 8 0.95 0 false}
  {7 -3 8 8 32 8 0.95 0 false}
}
set drc_report $build_dir/$::env(STAGE)_drc.rpt
set unrouted $rerouted
for {set round 1} {1} {incr round} {
  set held [hold_wiring $unrouted]
  puts "ECO round $round: [dict size $unrouted] nets to route, [llength $held] held"
  detailed_route -output_drc $drc_report -single_step_dr -verbose 1
  foreach step $steps {
    drt::step_dr {*}$step
  }
  drt::step_end
  set violations [detailed_route_num_drvs]
  release_wiring $held
  puts "ECO round $round: $violations violations"
  if {$violations == 0} break
  if {$round == 2} {
    error "detailed routing left $violations violations, see $drc_report"
  }
  set channel [open $drc_report]
  set faults [read $channel]
  close $channel
  set unrouted [dict create]
  foreach {_ name} [regexp -all -inline {net:(\S+)} $faults] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    dict set unrouted $name 1
    dict set rerouted $name 1
  }
  if {[dict size $unrouted] == 0} {
    error "no routed net is named in $drc_report"
  }
}
puts "ECO: [dict size $rerouted] nets rerouted"

set open {}
dict for {name _} $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open $name
  }
}
if {[llength $open] > 0} {
  error "[llength $open] rerouted nets have no wire: [lrange $open 0 9]"
}
check_antennas -report_file $build_dir/$::env(STAGE)_antenna.rpt

write_stage $::env(STAGE)
