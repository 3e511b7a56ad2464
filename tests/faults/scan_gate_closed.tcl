source [file join [file dirname [info script]] database.tcl]

# CLOCK GATE WITH THE MOST SCAN FLOPS
# The tree puts buffers between a gate and its flops.
proc scan_flops_behind {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr count
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        incr count [scan_flops_behind $out]
      }
    }
  }
  return $count
}

set target ""
set most 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set flops [scan_flops_behind [[$inst findITerm GCLK] getNet]]
  if {$flops > $most} {
    set most $flops
    set target $inst
  }
}
if {$target eq ""} {
  error "no clock gate drives a scan flop"
}

# TEST ENABLE TIED LOW
# The gate then follows its functional enable in shift, as if scan_en had
# never been wired to it.
set low ""
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set low [[$inst findITerm L] getNet]
    break
  }
}
if {$low eq ""} {
  error "no tie-low cell"
}
reconnect [$target findITerm SE] $low
puts "[$target getName] SE tied to [$low getName], $most scan flops behind it"

save_database
