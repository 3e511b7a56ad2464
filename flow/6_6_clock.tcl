source [file join [file dirname [info script]] 6_open.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
read_stage $::env(FROM_STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# CLK_CORE INSERTION ON THE ROUTED TREE
# The tree stage gives each register more than 40 um from its leaf buffer
# a buffer of its own, half way along and fed from the net above the leaf
# (flow/6_2_cts.tcl, DISTANT REGISTERS). On t27 the 19 kernel word
# registers beside lane 0's kernel SRAM were all distant from one leaf, and
# their 19 buffers hung on one net of 24 loads and 62 fF, whose far ends saw
# 117 ps of slew. They were the tree's latest sinks, at 421.6 to 431.0 ps
# at SS against the specification's 420 ps for clk_core, while every other
# sink came by 418.9 ps.
#
# This session acts only on a routed tree that misses the limit, so that a
# tree that meets it stays as built. Late registers behind such buffers,
# grouped by the net that feeds their buffers and by place (as the clock
# leaf groups), move to one new buffer per group at their mean place, fed
# from that net, and their own buffers go. The net then carries one buffer
# input for each group in place of one for each register. The
# arrivals are taken as scripts/check_clock_tree.tcl takes them: late, at
# SS, in func_bi, from the extraction of the routed database.
set insertion_limit 420.0
set insertion_target 412.0
set group_reach [expr {20 * $dbu}]

read_spef $::env(SPEF)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $::env(SDC)
set gate_cells [get_cells -quiet {u_switch.u_gate_bi_nand u_switch.u_gate_sb_nand}]
if {[llength $gate_cells] > 0} {
  set_disable_timing -from A -to Y $gate_cells
}

proc core_sinks {} {
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_full_name $clocks] eq "clk_core"} {
      lappend sinks [list [get_property $pin arrival_max_rise] $pin]
    }
  }
  if {[llength $sinks] == 0} {
    error "ECO clock: no clk_core register sinks found"
  }
  return [lsort -real -index 0 $sinks]
}

set sinks [core_sinks]
set latest [lindex $sinks end 0]
puts [format "ECO clock before: clk_core register sinks %.1f to %.1f ps at SS in %s" \
  [lindex $sinks 0 0] $latest $::env(MODE)]
if {$latest <= $insertion_limit} {
  puts [format "ECO clock: %.1f ps is within %.0f ps, nothing to change" $latest $insertion_limit]
  write_stage $::env(STAGE)
  exit
}

set extracted [dict create]
foreach entry $sinks {
  dict set extracted [get_full_name [lindex $entry 1]] [lindex $entry 0]
}

# LATE REGISTERS BEHIND DISTANT BUFFERS
set late [dict create]
foreach entry $sinks {
  lassign $entry arrival pin
  if {$arrival <= $insertion_target} continue
  set iterm [sta::sta_to_db_pin $pin]
  set driver [clock_leaf_driver [$iterm getNet]]
  if {$driver eq "" || ![string match clkbuf_far_* [[$driver getInst] getName]]} continue
  set feed [[[$driver getInst] findITerm A] getNet]
  dict lappend late [$feed getName] $iterm
}
if {[dict size $late] == 0} {
  error "ECO clock: the latest sink, $latest ps, is not behind a distant register's buffer"
}

proc place_distance {iterm x y} {
  lassign [[$iterm getInst] getLocation] sink_x sink_y
  return [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
}

estimate_parasitics -placement
set estimated [dict create]
foreach entry [core_sinks] {
  dict set estimated [get_full_name [lindex $entry 1]] [lindex $entry 0]
}

global_route -start_incremental
set changed {}
set index 0
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
dict for {feed_name registers} $late {
  set feed [$block findNet $feed_name]
  set feed_driver [[clock_leaf_driver $feed] getInst]
  # Groups by place, from the register farthest from the feed's driver.
  lassign [$feed_driver getLocation] driver_x driver_y
  while {[llength $registers] > 0} {
    set seed [lindex [lsort -integer -decreasing -index 1 \
      [lmap iterm $registers {list $iterm [place_distance $iterm $driver_x $driver_y]}]] 0 0]
    lassign [[$seed getInst] getLocation] seed_x seed_y
    set group {}
    set rest {}
    foreach iterm $registers {
      if {[place_distance $iterm $seed_x $seed_y] <= $group_reach} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set registers $rest
    set xs {}
    set ys {}
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]

    set name clkbuf_late_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block clknet_late_$index]
    $net setSigType CLOCK
    if {[$feed getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule [$feed getNonDefaultRule]
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set gone {}
    foreach iterm $group {
      set far_net [$iterm getNet]
      set far_buffer [[clock_leaf_driver $far_net] getInst]
      $iterm disconnect
      $iterm connect $net
      lappend gone [$far_buffer getName]
      odb::dbInst_destroy $far_buffer
      odb::dbNet_destroy $far_net
    }
    puts "ECO clock: [llength $group] registers from [lsort $gone] on $feed_name move to $name, fed from $feed_name"
    lappend changed $feed_name [$net getName]
    incr index
  }
}

# LEGALIZATION
# Only the new buffers move. The routed database has no fill yet.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match clkbuf_late_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The changed nets lose their wires and are routed again.
foreach name [lsort -unique $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build_dir/$::env(STAGE)_congestion.rpt

# EXPECTED ARRIVALS
# Each sink's extracted arrival is moved by the change in its arrival on
# placement estimates, taken before and after the change. The check of the
# routed database measures the result.
estimate_parasitics -placement
set expected {}
foreach entry [core_sinks] {
  lassign $entry arrival pin
  set name [get_full_name $pin]
  lappend expected [expr {[dict get $extracted $name] + $arrival - [dict get $estimated $name]}]
}
set expected [lsort -real $expected]
puts [format "ECO clock after: %d buffers added, clk_core register sinks expected at %.1f to %.1f ps" \
  $index [lindex $expected 0] [lindex $expected end]]
write_stage $::env(STAGE)
