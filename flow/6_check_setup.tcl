# SHIFT CONSTRAINT CHECK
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

proc check_mode_constraints {setup_report} {
  if {![catch {check_constraints $setup_report} message]} {
    return
  }
  if {![info exists ::ingest_inputs]} {
    error $message
  }
  set bounded [lmap port $::ingest_inputs {get_full_name $port}]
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
