source [file join [file dirname [info script]] 6_open.tcl]
source [file join [file dirname [info script]] 6_clocks.tcl]
read_stage $::env(STAGE)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1
read_constraints $::env(SDC)
if {$::env(MODE) eq "scan_shift"} {
  release_test_controls
}

# In shift the ingest inputs carry only a max delay, as asynchronous inputs,
# and the timer lists the registers that nothing else reaches as
# unconstrained. Those are accepted here, and every other line still fails.
proc fanin_starts {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    # Synthesis keeps the brackets of register names escaped in the database.
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return {}
  }
  set queue [list [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]]
  set seen [dict create]
  set starts {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend starts [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG|fakeram)} [[$driver getMaster] getName]]} {
        lappend starts [$driver getName]
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $starts]
}

set setup_report $build_dir/$::env(STAGE)_$::env(MODE)_check_setup.rpt
if {[catch {check_constraints $setup_report} message]} {
  if {![info exists ingest_inputs]} {
    error $message
  }
  set bounded [lmap port $ingest_inputs {get_full_name $port}]
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set channel [open $setup_report]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set accepted 0
  foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) [0-9]+ unconstrained endpoints?\.$} $line]} continue
    if {![regexp {^  (\S+)$} $line -> name]} {
      error "check_setup: $line"
    }
    if {$name in $clock_sources} continue
    set starts [fanin_starts $name]
    set outside [llength $starts]
    foreach start $starts {
      if {$start in $bounded} {
        incr outside -1
      }
    }
    if {[llength $starts] == 0 || $outside > 0} {
      error "check_setup: unconstrained endpoint $name"
    }
    incr accepted
  }
  puts "check_setup: $accepted registers reached only from the bounded ingest inputs accepted"
}

# PARASITICS
# Routed wires are extracted, global routes and placed cells estimated.
if {[grt::have_detailed_route [ord::get_db_block]]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $build_dir/$::env(STAGE)_$::env(MODE)_$::env(CORNER).spef
  write_spef $spef
  read_spef $spef
  set source extracted
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set source "global routes"
} else {
  estimate_parasitics -placement
  set source placement
}
clock_report $build_dir/$::env(STAGE)_$::env(MODE)_$::env(CORNER).rpt \
  "$::env(MODE) at $::env(CORNER) on $::env(STAGE), parasitics from $source" $::env(CORNER)

# SIZE
set instances [llength [[ord::get_db_block] getInsts]]
set channel [open $build_dir/$::env(STAGE)_$::env(MODE)_$::env(CORNER).rpt a]
puts $channel "instances $instances"
close $channel
report_design_area >> $build_dir/$::env(STAGE)_$::env(MODE)_$::env(CORNER).rpt
