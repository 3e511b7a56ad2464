source [file join [file dirname [info script]] settings.tcl]
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]
set from_stage [expr {[info exists ::env(FROM_STAGE)] ? $::env(FROM_STAGE) : "6_5_route"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_6_eco"}]

# SESSIONS
# Every step runs in an OpenROAD session of its own, with its own log and
# a line of run time and peak memory. Extraction rewrites the wires in place,
# and the router and its rule check keep their view of the database within a
# session, so none of them may share one.
proc session {step script settings} {
  global build_dir flow_dir stage
  set log $build_dir/${stage}_$step.log
  set time $build_dir/${stage}_$step.time
  set status [catch {
    exec env {*}$settings /usr/bin/time -f "$step %e s %M kB" -o $time \
      openroad -no_init -exit [file join $flow_dir $script] > $log 2>@1
  }]
  if {[file exists $time]} {
    puts [string trim [lindex [split [string trim [read_file $time]] "\n"] end]]
  }
  foreach line [split [read_file $log] "\n"] {
    if {[string match "ECO *" $line]} {
      puts $line
    }
  }
  return $status
}

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

proc fail {step message} {
  global build_dir stage
  set lines [split [string trim [read_file $build_dir/${stage}_$step.log]] "\n"]
  puts [join [lrange $lines end-19 end] "\n"]
  error "$step: $message"
}

# RULE CHECK
# Markers are read and sorted by flow/eco_markers.tcl.
source [file join $flow_dir eco_markers.tcl]
set markers_before [read_markers $::env(CHECK_BEFORE)]

# EXTRACTED PARASITICS
set spef $build_dir/$stage.spef
if {[session extract 6_6_extract.tcl [list FROM_STAGE=$from_stage STAGE=$stage]]} {
  fail extract "extraction failed"
}

# CLOCK TREE
# A tree whose latest clk_core register misses the insertion limit gets its
# distant registers regrouped (flow/6_6_clock.tcl); any other tree passes
# unchanged.
set step clock
if {[session $step 6_6_clock.tcl [list MODE=func_bi CORNER=ss SDC=$::env(SDC_DIR)/func_bi.sdc \
  SPEF=$spef FROM_STAGE=$from_stage STAGE=${stage}_$step]]} {
  fail $step "clock tree change failed"
}

# REPAIR BY MODE AND CORNER
# Each session repairs one mode at one corner on the database of the session
# before it, and routes its changed nets globally.
set database ${stage}_clock
foreach mode $::env(MODES) {
  foreach corner {ff ss} {
    set step repair_${mode}_$corner
    set settings [list MODE=$mode CORNER=$corner SDC=$::env(SDC_DIR)/$mode.sdc \
      SPEF=$spef FROM_STAGE=$database STAGE=${stage}_$step]
    if {[session $step 6_6_repair.tcl $settings]} {
      fail $step "repair failed"
    }
    set database ${stage}_$step
  }
}

# NON-DEFAULT RULES OF KEPT WIRES
# The tree's nets keep double spacing by a non-default rule. Read back from
# the routed database, their wires lie closer than that to the rails and to
# cell pins in about 250 places on M1 and M2 (0.027 um, where the layer asks
# for 0.018 and the rule for 0.036), and the router reports these after
# every pass and rips up the nets around them. On t20 two routes stopped on
# DRT-1231 at scan pins 0.3 to 3 um from such places, and the route that
# finished had redrawn 129 of the 152 tree nets, which the repair had not
# touched. Every net that keeps its wire is therefore routed around under
# the layer's rules, and gets its own rule back once the stage is done. A
# net without a wire keeps its rule.
set rules_db [odb::dbDatabase_create]
odb::read_db $rules_db $build_dir/$database.odb
set held_rules {}
foreach net [[[$rules_db getChip] getBlock] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    lappend held_rules [list [$net getName] [$rule getName]]
    $net setNonDefaultRule NULL
  }
}
odb::write_db $rules_db $build_dir/${stage}_rules.odb
odb::dbDatabase_destroy $rules_db
set database ${stage}_rules
puts "ECO route: non-default rules held back on [llength $held_rules] nets that keep their wires"

# DETAILED ROUTE
# A stop on DRT-1231 frees the nets of the pins that it names, and the route
# runs again in a new session.
set free_names {}
for {set attempt 1} {1} {incr attempt} {
  set step route_$attempt
  set settings [list FROM_STAGE=$database STAGE=${stage}_routed]
  # The names go as plain words, since a Tcl list braces those with escaped
  # brackets and the route session splits on spaces.
  if {[llength $free_names] > 0} {
    lappend settings "FREE_NAMES=[join $free_names { }]"
  }
  if {![session $step 6_6_route.tcl $settings]} {
    break
  }
  set found {}
  foreach line [split [read_file $build_dir/${stage}_$step.log] "\n"] {
    if {[regexp {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend found $pin
    }
  }
  if {[llength $found] == 0 || $attempt >= 3} {
    fail $step "detailed route failed"
  }
  lappend free_names {*}$found
}

# RULE CHECK AFTER
# Only changed nets were routed, so a marker that the check of the routed
# database (CHECK_BEFORE) did not have is the ECO's. The markers that the
# routed database already had stay, because signoff passes that database.
#
# A new marker that names one net, of a rule and layer for which the routed
# database already holds one-net markers, is of a known class: on t19 the
# M2 end-of-line and spacing markers on the two scan nets beside new hold
# cells came back in the same places after two reroutes, one of which freed
# 66 nets around them, and sign-off's drc passed the database that held
# them. Such markers are listed in ${stage}_known_markers.rpt and left to
# sign-off's drc. Any other new marker, and every marker between two nets,
# frees its nets and those around it for another route, up to twice, and
# then stops the stage.
for {set round 0} {1} {incr round} {
  set report $build_dir/${stage}_check_after.rpt
  file delete $report
  if {[session check_after 6_6_check.tcl [list CHECK_STAGE=${stage}_routed CHECK_REPORT=$report]]} {
    fail check_after "the rule check failed"
  }
  set markers_after [read_markers $report]
  lassign [new_markers $markers_before $markers_after] known new
  set gone 0
  foreach marker $markers_before {
    if {$marker ni $markers_after} {
      incr gone
    }
  }
  puts "ECO rule check: [llength $new] new markers, [llength $known] new of a known class, $gone markers gone"
  foreach marker [lrange $new 0 19] {
    puts "new marker: $marker"
  }
  if {[llength $new] == 0} break
  if {$round >= 2} {
    error "the ECO's route added [llength $new] markers to the rule check"
  }
  set nets {}
  set boxes {}
  foreach marker $new {
    lappend nets {*}[lindex $marker 1]
    lappend boxes [lindex $marker 2]
  }
  set step reroute_[expr {$round + 1}]
  set settings [list FROM_STAGE=${stage}_routed STAGE=${stage}_routed FREE_NAMES=[lsort -unique $nets] \
    FREE_BOXES=[lsort -unique $boxes]]
  if {[session $step 6_6_route.tcl $settings]} {
    fail $step "detailed route failed"
  }
}
set channel [open $build_dir/${stage}_known_markers.rpt w]
foreach marker $known {
  puts $channel $marker
  puts "known class marker: $marker"
}
close $channel

set rules_db [odb::dbDatabase_create]
odb::read_db $rules_db $build_dir/${stage}_routed.odb
set block [[$rules_db getChip] getBlock]
foreach entry $held_rules {
  lassign $entry net_name rule_name
  set net [$block findNet $net_name]
  set rule [$block findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} {
    set rule [[$rules_db getTech] findNonDefaultRule $rule_name]
  }
  if {$net eq "NULL" || $rule eq "NULL"} {
    error "no net $net_name or rule $rule_name to give back"
  }
  $net setNonDefaultRule $rule
}
odb::write_db $rules_db $build_dir/$stage.odb
odb::dbDatabase_destroy $rules_db
file delete $build_dir/${stage}_routed.odb
