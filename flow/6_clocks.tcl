proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# LEAF NETS
# Nets below a clock net, through the tree builder's buffers, that clock
# registers.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV)} $master]} {
        # The tree builder's dummy loads drive nothing.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[regexp {^(SDFH|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# TIMING SUMMARY
proc worst_slack {delay scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Insertion delay and skew of every clock at its sinks (register and SRAM
# clock pins), from late arrivals, with the setup and hold slack, into a
# report whose SUMMARY lines a run record can quote. The session must hold
# one corner, because several mix up clk_core's source latency.
proc clock_report {file label corner} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      lassign $key clock
      dict lappend arrivals $clock [list [expr {$time * 1e12}] [sta::get_full_name $pin]]
    }
  }
  set channel [open $file w]
  puts $channel "SUMMARY $label"
  dict for {clock entries} $arrivals {
    set entries [lsort -real -index 0 $entries]
    set times [lmap entry $entries {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $channel [format "clock %-8s %s sinks %5d insertion min %6.1f mean %6.1f max %6.1f skew %5.1f ps" \
      $clock $corner [llength $times] [lindex $times 0] $mean [lindex $times end] \
      [expr {[lindex $times end] - [lindex $times 0]}]]
    puts $channel "  earliest [lindex $entries 0 1]"
    puts $channel "  latest [lindex $entries end 1]"
  }
  foreach delay {max min} {
    set slack [worst_slack $delay $corner]
    if {$slack ne ""} {
      puts $channel "worst_${delay}_slack_$corner [sta::format_time $slack 1]"
    }
  }
  puts $channel "setup_tns_$corner [sta::format_time [sta::total_negative_slack_cmd max] 1]"
  puts $channel "hold_tns_$corner [sta::format_time [sta::total_negative_slack_cmd min] 1]"
  close $channel
  report_clock_skew -setup -digits 1 >> $file
  report_clock_skew -hold -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(SUMMARY|clock |worst_|setup_tns|hold_tns)} $line]} {
      puts $line
    }
  }
  close $channel
}
