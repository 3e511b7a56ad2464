# CLOCK LEAF GROUPS
# Splits the far registers of one clock leaf over buffers of their own.
# A register farther than reach (in database units, by Manhattan distance)
# from the leaf's buffer moves to a buffer of its group, placed at the mean
# place of the far registers within reach of the group's farthest one. The
# groups are made from the nearest out, and each group's buffer is driven
# from the nearest of the leaf and the groups already driven from the leaf,
# so that no long branch hangs on the leaf among its own registers, and two
# buffers at most stand between the leaf and any register. Each group
# buffer has the leaf buffer's cell, and its net the leaf's non-default
# rule. Returns a list with one entry per group: buffer, net, and the
# register clock pins that moved to it.
#
# flow/6_2_cts.tcl applies it to the clock switch's flops after the tree's
# leaf buffers are made, and flow/8_1_patch.tcl to the patched switch's
# leaves.

proc clock_leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_leaf_register {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL|ASYNC)} [$master getName]]}]
}

proc clock_leaf_distance {iterm x y} {
  lassign [[$iterm getInst] getLocation] sink_x sink_y
  return [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
}

proc split_clock_leaf {block leaf reach} {
  set driver [clock_leaf_driver $leaf]
  if {$driver eq ""} {
    error "clock leaf [$leaf getName] has no driver"
  }
  set buffer [$driver getInst]
  set leaf_name [$leaf getName]
  lassign [$buffer getLocation] buffer_x buffer_y
  set far {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {![clock_leaf_register [[$iterm getInst] getMaster]]} continue
    if {[clock_leaf_distance $iterm $buffer_x $buffer_y] > $reach} {
      lappend far $iterm
    }
  }
  set groups {}
  while {[llength $far] > 0} {
    set seed [lindex [lsort -integer -decreasing -index 1 \
      [lmap iterm $far {list $iterm [clock_leaf_distance $iterm $buffer_x $buffer_y]}]] 0 0]
    lassign [[$seed getInst] getLocation] seed_x seed_y
    set group {}
    set rest {}
    foreach iterm $far {
      if {[clock_leaf_distance $iterm $seed_x $seed_y] <= $reach} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest
    set xs {}
    set ys {}
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    lappend groups [list [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}] $x $y $group]
  }

  set drivers [list [list $buffer_x $buffer_y $leaf]]
  set made {}
  set index 0
  foreach entry [lsort -integer -index 0 $groups] {
    lassign $entry -> x y group
    incr index
    set source [lindex [lsort -integer -index 0 [lmap driver $drivers {
      lassign $driver driver_x driver_y net
      list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net
    }]] 0 1]
    set group_name [$buffer getName]_$index
    if {[$block findInst $group_name] ne "NULL" || [$block findNet ${leaf_name}_$index] ne "NULL"} {
      error "clock leaf group $group_name or its net is already in the database"
    }
    set group_buffer [odb::dbInst_create $block [$buffer getMaster] $group_name]
    set group_net [odb::dbNet_create $block ${leaf_name}_$index]
    $group_net setSigType CLOCK
    if {[$leaf getNonDefaultRule] ne "NULL"} {
      $group_net setNonDefaultRule [$leaf getNonDefaultRule]
    }
    [$group_buffer findITerm A] connect $source
    [$group_buffer findITerm Y] connect $group_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $group_net
    }
    $group_buffer setLocation $x $y
    $group_buffer setPlacementStatus PLACED
    if {$source eq $leaf} {
      lappend drivers [list $x $y $group_net]
    }
    puts "clock leaf: [llength $group] registers on $leaf_name move to $group_name, driven from [$source getName]"
    lappend made [list $group_buffer $group_net $group]
  }
  return $made
}
