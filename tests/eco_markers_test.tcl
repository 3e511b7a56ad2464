# Test of the ECO stage's marker gate (flow/eco_markers.tcl) on hand-written
# rule check reports in tests/cases/eco_markers. Each case states how many
# new markers the gate must take as a known class and how many it must stop
# on; a report that can't be read must stop the gate. Run: tclsh
# tests/eco_markers_test.tcl. It exits 1 on any difference.
set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow eco_markers.tcl]
set cases [file join $root tests cases eco_markers]

set failures 0
proc expect {name before after known_count new_count} {
  global failures
  lassign [new_markers [read_markers $before] [read_markers $after]] known new
  if {[llength $known] == $known_count && [llength $new] == $new_count} {
    puts "PASS $name: [llength $known] known, [llength $new] stopping"
  } else {
    puts "FAIL $name: [llength $known] known, [llength $new] stopping; expected $known_count and $new_count"
    incr failures
  }
}

expect unchanged $cases/before.rpt $cases/before.rpt 0 0
expect known_class $cases/before.rpt $cases/after_known.rpt 2 0
expect two_nets $cases/before.rpt $cases/after_two_nets.rpt 0 1
expect new_layer $cases/before.rpt $cases/after_new_layer.rpt 0 1
expect new_rule $cases/before.rpt $cases/after_new_rule.rpt 0 1
# A two-net class in the check before never makes a one-net marker known.
expect two_net_class $cases/after_two_nets.rpt $cases/after_new_rule.rpt 0 1

foreach report [list $cases/unparsed.rpt $cases/missing.rpt] {
  if {[catch {read_markers $report} message]} {
    puts "PASS [file tail $report] stops the gate: $message"
  } else {
    puts "FAIL [file tail $report] was read"
    incr failures
  }
}

if {$failures > 0} {
  puts "ECO MARKER TEST FAIL: $failures"
  exit 1
}
puts "ECO MARKER TEST PASS"
