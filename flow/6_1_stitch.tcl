source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] 6_clocks.tcl]
read_stage 5_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A register's domain is the clock cell that its clock pin traces back to,
# through clock gates and buffers.
set clock_roots {
  u_switch.u_merge clk_core
  u_mux_ras.u_select clk_ras
  u_mux_cfg.u_select clk_cfg
  u_mux_bi.u_select clk_bi
  u_mux_sb.u_select clk_sb
}
set domain_of_net [dict create]
proc clock_domain {net} {
  global clock_roots domain_of_net
  set start [$net getName]
  if {[dict exists $domain_of_net $start]} {
    return [dict get $domain_of_net $start]
  }
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    if {[dict exists $clock_roots [$inst getName]]} {
      dict set domain_of_net $start [dict get $clock_roots [$inst getName]]
      return [dict get $domain_of_net $start]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net $start passes $master [$inst getName]"
    }
  }
  error "clock net $start is deeper than 20 cells"
}

set flops {}
set left_off {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFF)} $master]} continue
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  set name [$inst getName]
  if {[string match SDFH* $master]} {
    if {$domain ni {clk_core clk_ras clk_cfg}} {
      error "scan flop $name is clocked by $domain"
    }
    dict lappend flops $domain $inst
  } elseif {$domain in {clk_bi clk_sb} || [string match u_switch.* $name]} {
    lappend left_off [list $name "clock switch"]
  } elseif {[string match DFFASRHQN* $master]} {
    lappend left_off [list $name "asynchronous reset"]
  } else {
    lappend left_off [list $name "synchronizer first stage"]
  }
}

# CHAINS PER DOMAIN
# The 16 chains are shared out by flop count, at least one a domain, by the
# largest remainder.
set chain_count 16
set total 0
dict for {domain members} $flops {
  incr total [llength $members]
}
set shares {}
set remainders {}
set given 0
dict for {domain members} $flops {
  set exact [expr {double($chain_count) * [llength $members] / $total}]
  set whole [expr {max(1, int(floor($exact)))}]
  dict set shares $domain $whole
  lappend remainders [list [expr {$exact - $whole}] $domain]
  incr given $whole
}
foreach entry [lsort -real -decreasing -index 0 $remainders] {
  if {$given >= $chain_count} break
  dict incr shares [lindex $entry 1]
  incr given
}
# A small domain that was raised to one chain takes it from the largest.
while {$given > $chain_count} {
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
  dict incr shares $largest -1
  incr given -1
}
if {$given != $chain_count} {
  error "chains shared out as $shares"
}
dict for {domain members} $flops {
  puts "$domain: [llength $members] scan flops, [dict get $shares $domain] chains"
}

# ORDER BY LOCATION
# A domain's flops are cut into horizontal bands of equal count, one a chain.
# Each chain runs east through the lower half of its band and back west
# through the upper half, in columns 2 um wide, so that both ends lie near
# the scan ports on the west edge.
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc snake {entries direction} {
  set column_width 2.0
  set columns [dict create]
  foreach entry $entries {
    dict lappend columns [expr {int(floor([lindex $entry 1] / $column_width))}] $entry
  }
  set order {}
  set keys [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} {
    set keys [lreverse $keys]
  }
  set up 1
  foreach key $keys {
    set column [lsort -real -index 2 [dict get $columns $key]]
    if {!$up} {
      set column [lreverse $column]
    }
    set up [expr {!$up}]
    foreach entry $column {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

set chains {}
foreach domain {clk_core clk_cfg clk_ras} {
  set entries {}
  foreach inst [dict get $flops $domain] {
    lassign [centre $inst] x y
    lappend entries [list $inst $x $y]
  }
  set entries [lsort -real -index 2 $entries]
  set parts [dict get $shares $domain]
  set count [llength $entries]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set band [lrange $entries $first $last]
    set half [expr {[llength $band] / 2}]
    set order [concat [snake [lrange $band 0 [expr {$half - 1}]] east] [snake [lrange $band $half end] west]]
    lappend chains [list $domain $order]
  }
}

# STITCHING
# SDFH has only QN, so every flop passes its inverted state to the next SI.
# scan_out[i] keeps the buffer that synthesis put between it and the tie
# cell, which is moved from the tie net to the chain's last QN.
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc qn_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

set input_buffer [$db findMaster $buffer_cell]
set index 0
foreach chain $chains {
  lassign $chain domain order
  set in_net [port_net "scan_in\[$index\]"]
  if {[llength [$in_net getITerms]] > 0} {
    error "scan_in\[$index\] already drives [llength [$in_net getITerms]] pins"
  }
  set port_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set buffer [odb::dbInst_create $block $input_buffer "scan_in_buffer_$index"]
  $buffer setLocation [expr {[$port_box xMax] + 200}] [$port_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_chain_${index}_in"]
  [$buffer findITerm Y] connect $previous

  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [qn_net $inst]
  }

  set out_net [port_net "scan_out\[$index\]"]
  set out_driver [driver_of $out_net]
  if {$out_driver eq "NULL" || ![string match BUF* [[[$out_driver getInst] getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a buffer"
  }
  set out_buffer [$out_driver getInst]
  set tie_net [[$out_buffer findITerm A] getNet]
  set tie_driver [driver_of $tie_net]
  if {$tie_driver eq "NULL" || ![string match TIELO* [[[$tie_driver getInst] getMaster] getName]]} {
    error "scan_out\[$index\] buffer is not fed by a tie-low cell"
  }
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  incr index
}

# CLOCK SWITCH AT THE WEST EDGE
# Global placement left the switch about 30 um from its clock muxes. Its
# cells, with the logic that only they use, are moved next to the muxes, so
# that both source clocks and the merged clock leave from the clock pins.
set switch {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_switch.* $name]} {
    dict set switch $name $inst
  }
}
foreach entry $left_off {
  lassign $entry name reason
  if {$reason eq "clock switch"} {
    dict set switch $name [$block findInst $name]
  }
}
set grown 1
while {$grown} {
  set grown 0
  dict for {name inst} $switch {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [driver_of [$iterm getNet]]
      if {$driver eq "NULL"} continue
      set candidate [$driver getInst]
      set candidate_name [$candidate getName]
      if {[dict exists $switch $candidate_name]} continue
      set master [[$candidate getMaster] getName]
      if {[regexp {^(SDFH|DFF|TIE|ICG)} $master] || [string match u_mux_* $candidate_name]} continue
      set private 1
      foreach output [$candidate getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getBTerms]] > 0} {
          set private 0
        }
        foreach load [[$output getNet] getITerms] {
          if {$load ne $output && ![dict exists $switch [[$load getInst] getName]]} {
            set private 0
          }
        }
      }
      if {$private} {
        dict set switch $candidate_name $candidate
        set grown 1
      }
    }
  }
}

set mux_box [[$block findInst u_mux_bi.u_select] getBBox]
set switch_x [expr {[$mux_box xMax] + 1000}]
set switch_y [$mux_box yMin]
set column 0
set row 0
foreach name [lsort [dict keys $switch]] {
  set inst [dict get $switch $name]
  $inst setLocation [expr {$switch_x + $column * 700}] [expr {$switch_y + $row * 270}]
  if {[incr column] == 10} {
    set column 0
    incr row
  }
}

# REPAIR AND LEGALIZATION
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_constraints $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_design
global_connect
check_supplies
detailed_placement
check_placement -verbose

# CHAIN REPORT
set report [open $build_dir/scan_chains.txt w]
puts $report "# Written by flow/6_1_stitch.tcl. Flops are listed from scan_in to scan_out."
puts $report "# Each SDFH passes QN to the next SI, so a chain inverts at every flop, and"
puts $report "# scan_out\[i\] is the last flop's QN through a buffer."
puts $report "# chain INDEX DOMAIN LENGTH, then one flop a line; left-off flops follow."
set index 0
foreach chain $chains {
  lassign $chain domain order
  puts $report "chain $index $domain [llength $order]"
  foreach inst $order {
    puts $report "  [string map {\\ {}} [$inst getName]]"
  }
  incr index
}
foreach entry [lsort -index 0 $left_off] {
  lassign $entry name reason
  puts $report "off [string map {\\ {}} $name] $reason"
}
close $report

puts "scan chains: [llength $chains], shares $shares, left off [llength $left_off], switch cells moved [dict size $switch]"
write_stage 6_1_stitch
