source [file join [file dirname [info script]] 6_6_memory.tcl]
source [file join [file dirname [info script]] open.tcl]
read_stage $::env(FROM_STAGE)
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# NETS FREED AFTER DRT-1231
# The router can stop on pins without an access point on nets that the
# repair did not touch. The words of its messages that name a net, or a pin
# as instance/pin, free that net too, and it is routed with the changed ones.
if {[info exists ::env(FREE_NAMES)]} {
  set freed {}
  foreach name [split $::env(FREE_NAMES)] {
    set net [$block findNet $name]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
        set net [[$inst findITerm $pin_name] getNet]
      }
    }
    if {$net eq "NULL" || $net eq "" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend freed [$net getName]
  }
  if {[llength $freed] == 0} {
    error "no net found in the DRT-1231 messages"
  }
  puts "ECO route: freed after DRT-1231: [lsort -unique $freed]"
}

# NETS AROUND NEW MARKERS
# A reroute of only the nets that a new marker names finds the same wires
# again (t16, t17), so every signal net with a pin on a cell within
# FREE_MARGIN of a marker's box loses its wire too, and the router has room
# to choose another access. Clock and supply nets, and nets of more than 20
# pins, keep theirs.
if {[info exists ::env(FREE_BOXES)]} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round([expr {[info exists ::env(FREE_MARGIN)] ? $::env(FREE_MARGIN) : 1.0}] * $dbu)}]
  set around {}
  foreach box $::env(FREE_BOXES) {
    if {![regexp {^\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $box -> x0 y0 x1 y1]} {
      error "unparsed marker box: $box"
    }
    set x0 [expr {round($x0 * $dbu) - $margin}]
    set y0 [expr {round($y0 * $dbu) - $margin}]
    set x1 [expr {round($x1 * $dbu) + $margin}]
    set y1 [expr {round($y1 * $dbu) + $margin}]
    foreach inst [$block getInsts] {
      set b [$inst getBBox]
      if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 20} continue
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend around [$net getName]
      }
    }
  }
  puts "ECO route: freed around new markers: [lsort -unique $around]"
}

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "ECO route: $unrouted nets without wire"

# DETAILED ROUTE
# The router reads every wire that is left, routes the nets without one and
# checks them against all the others.
detailed_route -output_drc $build_dir/$::env(STAGE)_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "ECO route: $violations violations"
if {$violations > 0} {
  error "the router left $violations violations, see $build_dir/$::env(STAGE)_drc.rpt"
}
check_antennas -report_file $build_dir/$::env(STAGE)_antenna.rpt

write_stage $::env(STAGE)
