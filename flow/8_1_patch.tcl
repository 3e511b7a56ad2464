source [file join [file dirname [info script]] open.tcl]
package require json
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

proc sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# EDITS
# flow/8_patch_cone.py matched the new synthesis's switch and select register
# cone against the base netlist. It lists the cells that go, the cells that
# come, and every pin of a new cell or a changed pin of a kept one with the
# net it takes: a base net, a new net, or a tie of its own.
set patch [json::json2dict [read_file $::env(CONE)]]

# Nets whose pins change lose their wires and are routed again.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

global_route -start_incremental

# REMOVED CELLS
foreach name [dict get $patch removed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO patch: no cell $name in the base"
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

# NEW CELLS
set added [dict create]
foreach cell [dict get $patch added] {
  set name [dict get $cell name]
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "ECO patch: no master [dict get $cell master] for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "ECO patch: $name is already in the base"
  }
  dict set added $name [odb::dbInst_create $block $master $name]
}

# CONNECTIONS
set created [dict create]
set tie_count 0
foreach entry [dict get $patch connections] {
  lassign $entry name pin wanted
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "ECO patch: no pin $name/$pin"
  }
  set iterm [$inst findITerm $pin]
  lassign $wanted kind value
  switch $kind {
    net {
      set net [$block findNet $value]
      if {$net eq "NULL"} {
        error "ECO patch: no net $value in the base for $name/$pin"
      }
    }
    new {
      if {![dict exists $created $value]} {
        if {[$block findNet $value] ne "NULL"} {
          error "ECO patch: net $value is already in the base"
        }
        dict set created $value [odb::dbNet_create $block $value]
      }
      set net [dict get $created $value]
    }
    tie {
      lassign [expr {$value ? $tie_high : $tie_low}] tie_master tie_pin
      set tie_name "${name}_tie_$pin"
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] $tie_name]
      dict set added $tie_name $tie
      set net [odb::dbNet_create $block ${tie_name}_net]
      [$tie findITerm $tie_pin] connect $net
      incr tie_count
    }
    default {
      error "ECO patch: unknown connection $wanted for $name/$pin"
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Nets left without pins go, and every new net must have a driver.
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
dict for {name net} $created {
  if {[driver_of $net] eq ""} {
    error "ECO patch: new net $name has no driver"
  }
}

# Every input of a new cell and every changed input must have a driver,
# and none may read an input port's own net, where only the port buffer
# belongs.
foreach entry [dict get $patch connections] {
  lassign $entry name pin
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm isOutputSignal]} continue
  set net [$iterm getNet]
  if {[llength [$net getBTerms]] > 0} {
    error "ECO patch: $name/$pin reads the port net [$net getName]"
  }
  if {[driver_of $net] eq ""} {
    error "ECO patch: $name/$pin reads [$net getName], which nothing drives"
  }
}
dict for {name inst} $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      error "ECO patch: $name/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
puts "ECO patch: [llength [dict get $patch removed]] cells removed, [dict size $added] added ($tie_count ties),\
  [dict size [dict get $patch kept]] kept cells with changed pins"

# PLACEMENT
# A new cell starts at the mean place of the placed cells it is wired to:
# the drivers of its inputs and the loads of its outputs, leaving out clock
# and supply nets. A tie starts beside its load. The fill within 2 um of
# each start comes out, and the legalizer then moves the new cells to free
# sites while every other cell is locked.
proc neighbours_mean {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isOutputSignal]} {
      set others [$net getITerms]
    } else {
      set others [driver_of $net]
    }
    foreach other $others {
      if {$other eq ""} continue
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# New cells that read only other new cells are placed in later rounds.
set waiting [dict keys $added]
for {set round 0} {$round < 10 && [llength $waiting] > 0} {incr round} {
  set later {}
  foreach name $waiting {
    if {[string match *_tie_* $name]} continue
    set inst [dict get $added $name]
    set place [neighbours_mean $inst]
    if {$place eq ""} {
      lappend later $name
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  set waiting $later
}
if {[llength $waiting] > 0} {
  error "ECO patch: no place found for [lindex $waiting 0]"
}
for {set round 0} {$round < 3} {incr round} {
  dict for {name inst} $added {
    set place [neighbours_mean $inst]
    if {![string match *_tie_* $name] && $place ne ""} {
      $inst setLocation {*}$place
    }
  }
}
dict for {name inst} $added {
  if {![string match *_tie_* $name]} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        $inst setLocation {*}[[$iterm getInst] getLocation]
        $inst setPlacementStatus PLACED
      }
    }
  }
}

# SWITCH CLOCK LEAVES
# Each source's switch flops hang on one buffer beside the source's clock
# mux. The first stages of the synchronizers from clk_core and clk_cfg sit
# by their sources about 50 um away, and on t22 their clock pins had 66.6 ps
# of slew at TT against 60 ps. The new flops add load and land beside the
# logic they read. A flop farther than 12 um from the leaf buffer therefore
# moves to a buffer of its own group (flow/clock_leaves.tcl). Other cells on
# the leaf, such as the gate flop's clock inverter, stay, so that the mux
# output and the gates keep their timing.
source [file join [file dirname [info script]] clock_leaves.tcl]
set reach [expr {12 * [$block getDbUnitsPerMicron]}]
set reclocked {}
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(u_switch\.|silent_|active_sb)} [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set driver [driver_of [$clock getNet]]
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    dict set leaves [[$clock getNet] getName] [$clock getNet]
  }
}

dict for {leaf_name leaf} $leaves {
  foreach made [split_clock_leaf $block $leaf $reach] {
    lassign $made group_buffer group_net group
    foreach iterm $group {
      if {![dict exists $added [[$iterm getInst] getName]]} {
        lappend reclocked [[$iterm getInst] getName]
      }
    }
    dict set added [$group_buffer getName] $group_buffer
    touch $group_net
  }
  touch $leaf
}

# FAR NEW REGISTERS ON THE CORE TREE
# New registers of the select register's cone land by the logic they read.
# On t23 the settle count's reset synchronizer sat about 60 um from its
# clk_core leaf buffer with 130.6 ps of slew, and core_ready beside it. As
# at the tree stage, new registers more than 40 um from their leaf buffer
# get a buffer of the leaf's cell among them, fed from the leaf buffer's
# input net, so that it stands in for the leaf level.
set far_reach [expr {40 * [$block getDbUnitsPerMicron]}]
set far_leaves {}
dict for {name inst} $added {
  if {![sequential [$inst getMaster]] && ![string match ASYNC* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set driver [driver_of [$clock getNet]]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  lassign [[$driver getInst] getLocation] x y
  if {[clock_leaf_distance $clock $x $y] > $far_reach} {
    dict lappend far_leaves [[$clock getNet] getName] $clock
  }
}
dict for {leaf_name clocks} $far_leaves {
  set leaf_buffer [[driver_of [$block findNet $leaf_name]] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer_name [$leaf_buffer getName]_eco
  if {[$block findInst $buffer_name] ne "NULL" || [$block findNet ${leaf_name}_eco] ne "NULL"} {
    error "ECO patch: $buffer_name or its net is already in the base"
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $buffer_name]
  set net [odb::dbNet_create $block ${leaf_name}_eco]
  $net setSigType CLOCK
  if {[[$block findNet $leaf_name] getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [[$block findNet $leaf_name] getNonDefaultRule]
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  set xs {}
  set ys {}
  foreach clock $clocks {
    lassign [[$clock getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    $clock disconnect
    $clock connect $net
  }
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $buffer setPlacementStatus PLACED
  dict set added $buffer_name $buffer
  touch $feed
  touch $net
  touch [$block findNet $leaf_name]
  puts "ECO patch: [llength $clocks] new registers on $leaf_name move to $buffer_name, fed from [$feed getName]"
}

set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set boxes {}
dict for {name inst} $added {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set filler_names {}
if {[llength $boxes] > 0} {
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend filler_names [$inst getName]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}
puts "ECO patch: [llength $filler_names] fillers removed beside [dict size $added] new cells"

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} continue
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
if {[dict size $added] > 0} {
  detailed_placement
}
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect
check_supplies

# NEW REGISTERS AND THEIR LEAVES
# The distance of each new register from its clock net's driver, after
# legalization, for the record.
dict for {name inst} $added {
  if {![sequential [$inst getMaster]] && ![string match ASYNC* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set driver [driver_of [$clock getNet]]
  if {$driver eq ""} continue
  lassign [[$driver getInst] getLocation] x y
  puts [format "ECO patch: new register %s on %s, %.1f um from %s" $name [[$clock getNet] getName] \
    [expr {double([clock_leaf_distance $clock $x $y]) / [$block getDbUnitsPerMicron]}] [[$driver getInst] getName]]
}

# ROUTES
# Every net whose pins changed loses its wire, and the incremental global
# route gives it new guides.
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/8_1_patch_congestion.rpt

# CHANGES
# A cell of the clock tree is a register, a switch gate, or a cell that
# drives a clock pin.
proc role {inst} {
  if {[sequential [$inst getMaster]] || [regexp {^u_switch\.u_(gate_(bi|sb)(_nand)?|merge(_nor)?)$} [$inst getName]]} {
    return clock
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "CLK"} {
        return clock
      }
    }
  }
  return logic
}

set channel [open $build_dir/8_1_patch_changes.txt w]
foreach name [lsort [dict get $patch removed]] {
  puts $channel "removed $name"
}
foreach name [lsort $filler_names] {
  puts $channel "filler $name"
}
foreach name [lsort [dict keys $added]] {
  set inst [dict get $added $name]
  puts $channel "added $name [[$inst getMaster] getName] [role $inst]"
}
# A kept register's place does not change, and it counts as logic unless
# it moved to a new clock leaf.
foreach name [lsort -unique [concat [dict keys [dict get $patch kept]] $reclocked]] {
  set inst [$block findInst $name]
  if {$name in $reclocked} {
    set kind clock
  } else {
    set kind [expr {[sequential [$inst getMaster]] ? "logic" : [role $inst]}]
  }
  puts $channel "kept $name $kind"
}
foreach name [lsort [dict keys $touched]] {
  puts $channel "net $name"
}
close $channel
puts "ECO patch: [dict size $touched] nets to route"
write_stage 8_1_patch
