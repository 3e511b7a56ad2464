# ROUTER RULE CHECK MARKERS
# Shared by the ECO stage and its test (tests/eco_markers_test.tcl), so
# that plain tclsh can run the test without a database.

proc marker_file_text {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# Each marker as type, nets and box. Net names keep their escapes, as the
# database names them. A report whose markers can't all be read stops the
# caller.
proc read_markers {report} {
  if {![file exists $report]} {
    error "$report: no rule check report"
  }
  set text [marker_file_text $report]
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
  puts "[file tail $report]: $count markers"
  return $markers
}

# A marker's class: its rule, its layer, and whether it names one net. A
# marker that names one net lies between shapes of that net, or between the
# net and a shape of no net; a marker between two nets is never in a class
# of one.
proc marker_class {marker} {
  lassign $marker type nets box
  if {![regexp { on Layer (\S+)$} $box -> layer]} {
    error "marker without a layer: $marker"
  }
  return [list $type $layer [expr {[llength $nets] == 1 ? "one net" : "[llength $nets] nets"}]]
}

# The markers of a check after an ECO that the check before it did not
# have, split in two lists: those of a one-net class that the check before
# already holds (known), and all others (unknown).
proc new_markers {before after} {
  set classes [dict create]
  foreach marker $before {
    set class [marker_class $marker]
    if {[lindex $class 2] eq "one net"} {
      dict set classes $class 1
    }
  }
  set known {}
  set unknown {}
  foreach marker $after {
    if {$marker in $before} continue
    if {[dict exists $classes [marker_class $marker]]} {
      lappend known $marker
    } else {
      lappend unknown $marker
    }
  }
  return [list $known $unknown]
}
