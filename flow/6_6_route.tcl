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
