read_db $::env(ODB)
set block [ord::get_db_block]
set chain_count 16
set failures 0

proc fail {message} {
  global failures
  if {$failures < 40} {
    puts "FAIL $message"
  }
  incr failures
}

# CHAIN LIST
set chains [dict create]
set listed [dict create]
set source [open $::env(CHAINS)]
set number 0
set current ""
while {[gets $source line] >= 0} {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} continue
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index domain length]} {
    set current $index
    dict set chains $index [dict create domain $domain length $length flops {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $current ne ""} {
    dict with chains $current {
      lappend flops $name
    }
    if {[dict exists $listed $name]} {
      fail "$name is listed twice"
    }
    dict set listed $name $current
  } elseif {[regexp {^off } $line]} {
    set current ""
  } else {
    puts "FAIL $::env(CHAINS):$number: unparsed line: $line"
    exit 1
  }
}
close $source
for {set index 0} {$index < $chain_count} {incr index} {
  if {![dict exists $chains $index]} {
    puts "FAIL chain $index is not listed"
    exit 1
  }
}
if {[dict size $chains] != $chain_count} {
  puts "FAIL [dict size $chains] chains listed, expected $chain_count"
  exit 1
}

# NETS THROUGH BUFFERS
# Repair can put buffers or inverter pairs on the chain, the scan enable and
# the clock, so every trace passes them.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[loads_through_buffers $out]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

proc source_through_buffers {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    if {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$driver getName]
    }
  }
  return "too deep"
}

# Bus ports keep their escaped brackets in the database.
proc find_port {base index} {
  global block
  set port [$block findBTerm "$base\\\[$index\\\]"]
  if {$port eq "NULL"} {
    set port [$block findBTerm "$base\[$index\]"]
  }
  return $port
}

proc clock_root {inst} {
  return [source_through_buffers [[$inst findITerm CLK] getNet]]
}

# SCAN ENABLE
# The chain list gives names without the database's escapes.
set by_name [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set by_name $name $inst
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $listed $name]} {
    fail "scan flop $name is in no chain"
  }
  set enable [source_through_buffers [[$inst findITerm SE] getNet]]
  if {$enable ne "scan_en"} {
    fail "$name SE comes from $enable"
  }
}

# CHAINS
set total 0
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  set length [llength $flops]
  incr total $length
  if {$length != [dict get $chain length] || $length == 0} {
    fail "chain $index lists $length flops under length [dict get $chain length]"
    continue
  }

  set port [find_port scan_in $index]
  set previous_net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set previous "scan_in\[$index\]"
  set roots {}
  foreach name $flops {
    set inst [expr {[dict exists $by_name $name] ? [dict get $by_name $name] : "NULL"}]
    if {$inst eq "NULL"} {
      fail "chain $index: no instance $name"
      set previous_net "NULL"
      break
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      fail "chain $index: $name is a [[$inst getMaster] getName], not a scan flop"
    }
    set si [$inst findITerm SI]
    if {$previous_net eq "NULL" || [lsearch -exact [loads_through_buffers $previous_net] $si] < 0} {
      fail "chain $index: SI of $name does not come from $previous"
    }
    dict set roots [clock_root $inst] 1
    set previous_net [[$inst findITerm QN] getNet]
    set previous $name
  }
  set out [find_port scan_out $index]
  if {$out eq "NULL" || $previous_net eq "NULL" || [lsearch -exact [loads_through_buffers $previous_net] $out] < 0} {
    fail "chain $index: scan_out\[$index\] does not come from $previous"
  }
  if {[dict size $roots] != 1} {
    fail "chain $index crosses clock roots: [dict keys $roots]"
  }
  puts [format "chain %2d %-8s %5d flops, clock from %s" $index [dict get $chain domain] $length [dict keys $roots]]
}
puts "$total flops in [dict size $chains] chains, $scan_flops scan flops in the database"
if {$total != $scan_flops} {
  fail "$total flops listed against $scan_flops scan flops"
}

if {$failures > 0} {
  puts "SCAN CHAINS FAIL $failures"
  exit 1
}
puts "SCAN CHAINS PASS"
