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

# The database escapes the brackets of a bit's name.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]]}]
}

proc tie_value {master} {
  switch -glob [$master getName] {
    TIEHI* {return 1}
    TIELO* {return 0}
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# NEW SWITCH
# The cone of the new synthesis, cut by 8_patch_cone.py: every cell from the
# switch's registers and gates back to its input nets.
set cone [json::json2dict [read_file $::env(CONE)]]
set new_cells [dict create]
foreach cell [dict get $cone cells] {
  dict set new_cells [db_name [dict get $cell name]] [dict get $cell master]
}
set new_pins [dict create]
foreach entry [dict get $cone pins] {
  lassign $entry cell pin net
  dict set new_pins [db_name $cell] $pin $net
}
set new_nets [dict get $cone nets]
set inputs {clk_bi_selected clk_sb_selected rst_core_n test_mode rate_cfg core_rate core_rst_n}
set outputs {active_sb silent_bi silent_sb}

# OLD SWITCH
# Its registers, gates and ties, and every cell back from their inputs
# through logic up to a register, a port or one of the switch's input nets.
# Each source's switch flops hang on clk_<side>_switch, which is a boundary
# too.
set stop_nets [concat $inputs clk_bi_switch clk_sb_switch]
set old [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_switch\.|(active_sb|silent_bi|silent_sb)\$)} [$inst getName]]} {
    dict set old [$inst getName] $inst
  }
}
foreach name $outputs {
  set driver [driver_of [$block findNet $name]]
  dict set old [[$driver getInst] getName] [$driver getInst]
}
set work [dict values $old]
while {[llength $work] > 0} {
  set inst [lindex $work end]
  set work [lrange $work 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getName] in $stop_nets || [llength [$net getBTerms]] > 0} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set source [$driver getInst]
    if {[dict exists $old [$source getName]] || [sequential [$source getMaster]]} continue
    dict set old [$source getName] $source
    lappend work $source
  }
}

# KEPT CELLS
# A cell of the same name and master in both keeps its place, and its pins
# are connected as the new synthesis connects them.
set kept [dict create]
dict for {name inst} $old {
  if {[dict exists $new_cells $name] && [dict get $new_cells $name] eq [[$inst getMaster] getName]} {
    dict set kept $name $inst
  }
}

# A kept cell's pin that stays tied keeps its tie cell.
set kept_ties {}
dict for {name inst} $kept {
  dict for {pin key} [dict get $new_pins $name] {
    if {[dict get $new_nets $key kind] ne "const"} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver ne "" && [tie_value [[$driver getInst] getMaster]] eq [dict get $new_nets $key value] &&
        [llength [$net getITerms]] == 2} {
      lappend kept_ties [[$driver getInst] getName]
    }
  }
}

# REMOVED CELLS
# Every old cell that is not kept goes, unless something outside the old
# switch still reads it. A named output of the switch gets its new driver.
set removed [dict create]
dict for {name inst} $old {
  if {![dict exists $kept $name] && $name ni $kept_ties} {
    dict set removed $name $inst
  }
}
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $removed {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getName] in $outputs} continue
      foreach load [$net getITerms] {
        set load_name [[$load getInst] getName]
        if {$load ne $iterm && ![dict exists $removed $load_name] && ![dict exists $kept $load_name]} {
          puts "ECO patch: $name stays, read by $load_name"
          dict unset removed $name
          set changed 1
          break
        }
      }
      if {![dict exists $removed $name]} break
    }
  }
}

# ECO WINDOW
# The old switch's own registers, gates and ties, grown by 4 um, where the
# new cells go. Fill comes out only inside it.
set x_min 1e12
set y_min 1e12
set x_max 0
set y_max 0
dict for {name inst} [dict merge $removed $kept] {
  if {![regexp {^(u_switch\.|(active_sb|silent_bi|silent_sb)\$)} $name]} continue
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set margin [expr {4 * [$block getDbUnitsPerMicron]}]
set window [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
dict for {name inst} $removed {
  lassign [$inst getLocation] x y
  if {$x > $x_max || $y > $y_max} {
    puts "ECO patch: $name goes from outside the window, at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  }
}
puts "ECO patch: window [lmap value $window {expr {$value / 1000.0}}] um"
set fillers {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$box xMin] >= [lindex $window 0] && [$box yMin] >= [lindex $window 1] &&
      [$box xMax] <= [lindex $window 2] && [$box yMax] <= [lindex $window 3]} {
    lappend fillers $inst
  }
}

# Nets whose pins change lose their wires and are routed again.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

global_route -start_incremental

set places [dict create]
dict for {name inst} $removed {
  dict set places $name [list [$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}
set filler_names {}
foreach inst $fillers {
  lappend filler_names [$inst getName]
  odb::dbInst_destroy $inst
}
puts "ECO patch: [dict size $old] old switch cells, [dict size $kept] kept, [dict size $removed] removed, [llength $fillers] fillers removed"

# NEW CELLS
# Registers and the switch's own cells keep the synthesized names. Logic
# cells are renamed into the switch, because the synthesis numbers its
# cells afresh.
set added [dict create]
set instances [dict create]
dict for {name master_name} $new_cells {
  if {[dict exists $kept $name]} {
    dict set instances $name [dict get $kept $name]
    continue
  }
  set instance_name $name
  if {![regexp {^(u_switch\.|(active_sb|silent_bi|silent_sb)\$)} $name]} {
    set instance_name u_switch.eco$name
  }
  if {[$block findInst $instance_name] ne "NULL"} {
    error "ECO patch: $instance_name is already in the database"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $instance_name]
  dict set instances $name $inst
  dict set added $instance_name $inst
}

# NETS
# An input net of the switch is the base's net of that name, behind its port
# buffer for a port. The gates' clock pins take the test muxes' outputs and
# every other clock pin the switch's own clock buffer. A named output keeps
# its net and the loads behind it, and gets the new driver.
proc input_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO patch: no net $name in the base"
  }
  set loads [$net getITerms]
  if {[llength [$net getBTerms]] > 0 && [llength $loads] == 1 &&
      [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[lindex $loads 0] getInst] findITerm Y]
    set net [$net getNet]
  }
  return $net
}

set created_nets [dict create]
proc internal_net {key} {
  global block created_nets
  if {[dict exists $created_nets $key]} {
    return [dict get $created_nets $key]
  }
  set name [string map {[ _ ] _} $key]
  if {![string match u_switch.* $name]} {
    set name u_switch.eco$name
  }
  set net [$block findNet [db_name $key]]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  while {[$block findNet $name] ne "NULL"} {
    append name _eco
  }
  set net [odb::dbNet_create $block $name]
  dict set created_nets $key $net
  return $net
}

set tie_count 0
dict for {name pins} $new_pins {
  set inst [dict get $instances $name]
  dict for {pin key} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO patch: $name has no pin $pin"
    }
    set kind [dict get $new_nets $key kind]
    if {$kind eq "unchanged"} continue
    if {$kind eq "const" && [$iterm getNet] ne "NULL"} {
      set driver [driver_of [$iterm getNet]]
      if {$driver ne "" && [[$driver getInst] getName] in $kept_ties} continue
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    switch $kind {
      boundary {
        if {$key in {clk_bi_selected clk_sb_selected} && ![regexp {u_gate_(bi|sb)_nand$} $name]} {
          set net [$block findNet [string map {_selected _switch} $key]]
        } elseif {$key in $outputs} {
          set net [$block findNet $key]
        } else {
          set net [input_net $key]
        }
      }
      const {
        set value [dict get $new_nets $key value]
        set tie_name "[$inst getName]_tie_$pin"
        set tie [odb::dbInst_create $block [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]] $tie_name]
        dict set added $tie_name $tie
        set net [odb::dbNet_create $block ${tie_name}_net]
        [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
        incr tie_count
      }
      internal {
        set net [internal_net $key]
      }
    }
    $iterm connect $net
    touch $net
  }
}

# Nets left without pins go.
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
foreach name $outputs {
  set net [$block findNet $name]
  if {[driver_of $net] eq ""} {
    error "ECO patch: $name has no driver"
  }
}

# PLACEMENT
# The gates take the sites of the clock gates that they replace, in LVT. A
# new flop starts beside its side's clock buffer, and every other new cell
# at the mean place of the cells it connects to, inside the window, before
# the legalizer moves them to free sites. Every other cell is locked
# meanwhile.
foreach side {bi sb} {
  lassign [dict get $places u_switch.u_gate_${side}.u_icg] location orient
  lassign $location x y
  set nand [dict get $added u_switch.u_gate_${side}_nand]
  set inverter [dict get $added u_switch.u_gate_$side]
  $nand setOrient $orient
  $nand setLocation $x $y
  $inverter setOrient $orient
  $inverter setLocation [expr {$x + [[$nand getMaster] getWidth]}] $y
  $nand setPlacementStatus FIRM
  $inverter setPlacementStatus FIRM
}
dict for {name inst} $added {
  if {[$inst getPlacementStatus] eq "FIRM"} continue
  set clock ""
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set clock [[$clock_pin getNet] getName]
  }
  if {[regexp {^clk_(bi|sb)_switch$} $clock -> side]} {
    set location [[$block findInst clkbuf_${side}_switch] getLocation]
  } else {
    set location [lindex [dict get $places [lindex [dict keys $places] 0]] 0]
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 3} {incr round} {
  dict for {name inst} $added {
    if {[$inst getPlacementStatus] eq "FIRM" || [string match *_tie_* $name]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 20} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [[$other getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation [expr {min(max($x, [lindex $window 0]), [lindex $window 2])}] \
        [expr {min(max($y, [lindex $window 1]), [lindex $window 3])}]
    }
  }
}
dict for {name inst} $added {
  if {![string match *_tie_* $name]} continue
  set output [$inst findITerm [expr {[tie_value [$inst getMaster]] ? "H" : "L"}]]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} continue
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# PIN ACCESS
# The driver of each net of SPREAD_NETS is placed again with one free site
# on each side, every other cell staying where the legalizer put it. Packed
# between two new cells, the inverter that drives u_switch.ack_sb was
# reached by an M3 jog at its right edge that the rule check marks (metal
# spacing and end-of-line keep-out, runs t16 and t17), and rerouting the net
# gave the same jog. Padding every new cell instead spread the cone and gave
# 12 markers near clkbuf_sb_switch.
set spread_nets [expr {[info exists ::env(SPREAD_NETS)] ? $::env(SPREAD_NETS) : "u_switch.ack_sb"}]
foreach name $spread_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO patch: no net $name to spread"
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "ECO patch: $name has no driver"
  }
  set inst [$driver getInst]
  if {![dict exists $added [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    error "ECO patch: the driver of $name, [$inst getName], is not a new placed cell"
  }
  set moves {}
  dict for {other_name other} $added {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      lappend moves $other
      $other setPlacementStatus LOCKED
    }
  }
  set before [$inst getLocation]
  dpl::set_padding_inst $inst 1 1
  detailed_placement
  dpl::set_padding_inst $inst 0 0
  foreach other $moves {
    $other setPlacementStatus PLACED
  }
  puts "ECO patch: driver [$inst getName] of $name from [lmap v $before {expr {$v / 1000.0}}] to [lmap v [$inst getLocation] {expr {$v / 1000.0}}] um"
  if {[$inst getLocation] eq $before} {
    error "ECO patch: the driver of $name did not move"
  }
}

foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect
check_supplies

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
set channel [open $build_dir/8_1_patch_changes.txt w]
foreach name [lsort [dict keys $removed]] {
  puts $channel "removed $name"
}
foreach name [lsort $filler_names] {
  puts $channel "filler $name"
}
# A new cell of the clock tree is a register, a gate, or a cell that drives
# a clock pin.
foreach name [lsort [dict keys $added]] {
  set inst [dict get $added $name]
  set role logic
  if {[sequential [$inst getMaster]] || [regexp {u_gate_(bi|sb)} $name]} {
    set role clock
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "CLK"} {
        set role clock
      }
    }
  }
  puts $channel "added $name [[$inst getMaster] getName] $role"
}
# A kept cell belongs to the clock tree if it is the merge's NOR2, which
# now reads the new gates, or drives a clock pin. The new synthesis numbers
# its logic afresh, so an old switch inverter can share a number with a new
# one and is then reused in its place.
foreach name [lsort [dict keys $kept]] {
  set inst [dict get $kept $name]
  set role [expr {$name eq "u_switch.u_merge_nor" ? "clock" : "logic"}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && ![sequential [$inst getMaster]]} {
        set role clock
      }
    }
  }
  puts $channel "kept $name $role"
}
foreach name [lsort [dict keys $touched]] {
  puts $channel "net $name"
}
close $channel
puts "ECO patch: [dict size $added] cells added ($tie_count ties), [dict size $touched] nets to route"
write_stage 8_1_patch
