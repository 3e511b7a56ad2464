source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] 6_clocks.tcl]
read_stage 6_1_stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_constraints $::env(SDC)
set_dont_use $dont_use_cells

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers around them. Their clock pins are taken off
# before the tree is built and hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $inst [$pin getNet]]
  $pin disconnect
}

# FORWARDED CLOCK PORT
# in_clk is taken off the merge gate, whose net is renamed clk_core, and is
# driven from a leaf of the tree next to its pin, so that it leaves with the
# registers' own clock.
set forward_port [$block findBTerm in_clk]
set core_root [$forward_port getNet]
$forward_port disconnect
$core_root rename clk_core

# CLOCK CELL SIZES
# Each clock gate drives the root of its own subtree and is upsized here.
# The switch's gate and merge cells keep the sizes that the RTL gives them,
# because those sizes set the balance of clk_core's two edges. The switch is
# legalized again before it is held.
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} continue
  $inst swapMaster [$db findMaster ICGx3_ASAP7_75t_L]
}

# The stitching grid can leave the merge's NOR2 a row of the grid away from
# its inverter, which put 11 um of wire between the gates and the trunk.
# The NOR2 is moved beside the inverter.
set merge [$block findInst u_switch.u_merge]
set merge_nor [$block findInst u_switch.u_merge_nor]

# A grade may give the merge's inverter a smaller size (ROOT_INVERTER). Its
# slower rising output then makes up for the falling edges that the tree
# delays, which a grade with shorter source phases cannot spare.
if {[info exists ::env(ROOT_INVERTER)] && $::env(ROOT_INVERTER) ne ""} {
  $merge swapMaster [$db findMaster $::env(ROOT_INVERTER)]
}
$merge_nor setOrient [$merge getOrient]
$merge_nor setLocation [expr {[[$merge getBBox] xMin] - [[$merge_nor getMaster] getWidth]}] [[$merge getBBox] yMin]

# SWITCH FLOPS OFF THE MUX OUTPUT
# Each test clock mux drove its gate and the 21 flops of its side of the
# switch, 15 fF at 100 ps of slew, and took 65 ps of clk_core's latency.
# The flops move to a buffer of their own, so the mux drives only the gate.
# They then clock about 20 ps after the gate, which only widens the hold
# margin of the gate's enable.
set switch_flop_nets {}
foreach side {bi sb} {
  set mux_net [$block findNet clk_${side}_selected]
  set gate_clock [[$block findInst u_switch.u_gate_${side}_nand] findITerm B]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] clkbuf_${side}_switch]
  set mux_box [[$block findInst u_mux_${side}.u_select] getBBox]
  $buffer setLocation [$mux_box xMax] [$mux_box yMin]
  $buffer setPlacementStatus PLACED
  set flop_net [odb::dbNet_create $block clk_${side}_switch]
  $flop_net setSigType CLOCK
  foreach sink [$mux_net getITerms] {
    if {![$sink isInputSignal] || $sink eq $gate_clock} continue
    $sink disconnect
    $sink connect $flop_net
  }
  [$buffer findITerm A] connect $mux_net
  [$buffer findITerm Y] connect $flop_net
  lappend switch_flop_nets clk_${side}_switch
}

# SWITCH FLOP GROUPS
# On t24 (the token switch) each side's 51 switch flops hung on that one
# buffer, and their clock pins had 68.2 ps of slew at TT against 60 ps: the
# stop watch's and synchronizers' flops sit by the logic they read, up to
# some 50 um from the mux. A flop farther than 12 um from the buffer moves to
# a buffer of its own group, as the ECO's patch does (flow/clock_leaves.tcl).
# The groups' nets stay out of the tree builder with the leaf's.
source [file join [file dirname [info script]] clock_leaves.tcl]
foreach side {bi sb} {
  foreach made [split_clock_leaf $block [$block findNet clk_${side}_switch] [expr {12 * $dbu}]] {
    lappend switch_flop_nets [[lindex $made 1] getName]
  }
}
detailed_placement

# SWITCH AND MUXES HELD
# The tree builder moves the driver of a clock net to the middle of its
# sinks, which took the merge gate 100 um from the switch. The muxes and
# the switch stay fixed where stitching put them.
foreach inst [$block getInsts] {
  if {[regexp {^(u_switch\.|u_mux_)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# CLOCK TREES
# One tree per clock net, in LVT buffers. The merged clk_core leaves the
# switch at the west edge, and the builder's top level carries it to the
# middle of its sinks. Each source clock reaches only its side of the switch
# (its gate and some 20 flops), which the mux drives unbuffered.
# The generated clock on in_clk would stop the tree builder as a second
# clock on the clk_core net (CTS-0114), so it is removed for the build and
# comes back when the SDC is read again.
delete_generated_clock [get_clocks in_clk]
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set_cts_config -skip_nets [list clk_bi_selected clk_sb_selected {*}$switch_flop_nets]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# CLOCK BUFFER SIZE
# Each BUFx16f stage delays the falling edge of clk_core about 3 ps more than
# the rising one at the light loads of the tree, and the switch adds 12 ps,
# so register clock pins on t12's tree saw up to 39 ps of duty distortion at
# SS against the 16 ps that a 400 ps pulse allows. BUFx12f stages in the same
# places cut that to 29 ps and the latest arrival by 13 ps, on estimated
# wires (runs/t12_duty_trials.rst). Every tree buffer, and the SRAMs' own,
# is therefore a BUFx12f. The buffer list stays as it was, since the builder
# sizes its levels by its own delay model.
set clock_buffer_size BUFx12f_ASAP7_75t_L
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
  if {[[$inst getMaster] getName] in [list $clock_root_buffer {*}$clock_buffers]} {
    $inst swapMaster [$db findMaster $clock_buffer_size]
  }
}
set clock_root_buffer $clock_buffer_size
estimate_parasitics -placement

# SINGLE GATE BRANCHES
# A clock gate that is the only sink of its builder branch, such as the
# nested gate below the position gate, gets a root buffer and a level
# buffer of its own, two stages of pure delay. Buffers whose only load is
# such a gate are taken out, from the gate upwards, as long as the gate
# stays within 20 um of its new driver.
proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return NULL
  }
  return [lindex $loads 0]
}

set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match u_switch.* [$inst getName]]} continue
  set gate_pin [$inst findITerm CLK]
  lassign [centre_of [$gate_pin getBBox]] gate_x gate_y
  while {1} {
    set net [$gate_pin getNet]
    if {[single_load $net] eq "NULL"} break
    set buffer [[driver_of $net] getInst]
    if {![string match clkbuf_* [$buffer getName]]} break
    set upper [[$buffer findITerm A] getNet]
    if {[driver_of $upper] eq "NULL"} break
    lassign [centre_of [[driver_of $upper] getBBox]] driver_x driver_y
    if {abs($driver_x - $gate_x) + abs($driver_y - $gate_y) > 20 * $dbu} break
    $gate_pin disconnect
    $gate_pin connect $upper
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr bypassed
  }
}
puts "single gate branch buffers removed: $bypassed"
estimate_parasitics -placement

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a clock buffer of its own in the pin channel beside its
# clock pin, driven from the same net as the leaf buffer of the ungated
# register nearest that pin, so that it sits at the registers' depth of the
# tree. The SRAM clock pin carries 25 fF, which must not hang on a long wire.
proc nearest_leaf {root x y} {
  set best ""
  set best_distance 1e30
  foreach net [leaf_nets $root] {
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      lassign [centre_of [$sink getBBox]] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf net below [$root getName]"
  }
  return [list $best $best_distance]
}

set sram_buffer [$db findMaster $clock_root_buffer]
set index 0
foreach entry $sram_clocks {
  lassign $entry inst root
  set pin [$inst findITerm clk]
  lassign [centre_of [$pin getBBox]] pin_x pin_y
  lassign [nearest_leaf $root $pin_x $pin_y] leaf distance
  set leaf_buffer [[driver_of $leaf] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  $buffer setLocation [expr {$pin_x - 4 * $dbu}] [expr {$pin_y - 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "SRAM %s from %s, beside the leaf of a register %.1f um away" [$inst getName] \
    [$parent getName] [expr {$distance / double($dbu)}]]
  incr index
}

# FORWARDED CLOCK
# in_clk gets a buffer of its own beside its pin, driven from the net above
# the leaf buffer nearest the pin, so that it leaves at the registers' depth
# of the tree and its net carries no register. The buffer takes the leaf
# buffer's size and stands 2 um inside the core from the pin.
lassign [centre_of [$forward_port getBBox]] port_x port_y
lassign [nearest_leaf $core_root $port_x $port_y] leaf distance
set leaf_buffer [[driver_of $leaf] getInst]
set parent [[$leaf_buffer findITerm A] getNet]
set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_in_clk]
set core [$block getCoreArea]
set inset [expr {2 * $dbu}]
set buffer_x [expr {min(max($port_x, [$core xMin] + $inset), [$core xMax] - $inset - [[$leaf_buffer getMaster] getWidth])}]
set buffer_y [expr {min(max($port_y, [$core yMin] + $inset), [$core yMax] - $inset - [[$leaf_buffer getMaster] getHeight])}]
$buffer setLocation $buffer_x $buffer_y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $parent
set forward_net [odb::dbNet_create $block in_clk]
$forward_net setSigType CLOCK
[$buffer findITerm Y] connect $forward_net
$forward_port connect $forward_net
puts [format "in_clk from %s beside its pin, above leaf %s, %.1f um from its nearest register" \
  [$parent getName] [$leaf getName] [expr {$distance / double($dbu)}]]
estimate_parasitics -placement

# DELAY BUFFER TRIM
# The builder's latency balancing overshoots on clk_core. It pads the
# register tree and the small gated branches with up to five delay buffers
# each, which left them 50 to 80 ps later than the largest gated branches
# they were meant to match. Delay buffers are therefore taken out again
# while that brings the latest arrival down and the spread of late arrivals
# at SS stays within the trim limit. The SRAMs are left out, because their
# feeds are chosen again below.
set trim_limit 60.0
set trim_batch 1
set core_sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  if {[get_full_name [get_property $pin clocks]] eq "clk_core"} {
    lappend core_sinks $pin
  }
}

proc delay_buffers_above {pin} {
  set buffers {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match delaybuf_*_clk_core [$inst getName]]} {
      lappend buffers [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $buffers
}

set below [dict create]
foreach pin $core_sinks {
  foreach buffer [delay_buffers_above $pin] {
    dict lappend below $buffer [get_full_name $pin]
  }
}
set removed 0
while {1} {
  set arrivals [dict create]
  foreach pin $core_sinks {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }

  # One buffer goes at a time. Its loads move onto the net above it and
  # slow that net, so a batch of four predicted arrivals up to 17 ps early.
  set batch 0
  while {$batch < $trim_batch} {
    set times [lsort -real [dict values $arrivals]]
    set earliest [lindex $times 0]
    set latest [lindex $times end]
    set skew [expr {$latest - $earliest}]
    set crowd 0
    foreach time $times {
      if {$time > $latest - 2.0} {
        incr crowd
      }
    }
    set score [expr {$latest + 1e-5 * $crowd}]

    # Pick the delay buffer whose removal brings the latest arrival down
    # furthest, or else leaves the fewest sinks at the latest arrival,
    # without spreading the arrivals past the limit.
    set best ""
    dict for {buffer names} $below {
      set delay [expr {[get_property [get_pins $buffer/Y] arrival_max_rise] - [get_property [get_pins $buffer/A] arrival_max_rise]}]
      set inside [dict create]
      foreach name $names {
        dict set inside $name 1
      }
      set shifted {}
      dict for {name time} $arrivals {
        if {[dict exists $inside $name]} {
          set time [expr {$time - $delay}]
        }
        lappend shifted $time
      }
      set shifted [lsort -real $shifted]
      set new_latest [lindex $shifted end]
      if {$new_latest - [lindex $shifted 0] > max($trim_limit, $skew)} continue
      set new_crowd 0
      foreach time $shifted {
        if {$time > $new_latest - 2.0} {
          incr new_crowd
        }
      }
      set new_score [expr {$new_latest + 1e-5 * $new_crowd}]
      if {$new_score < $score - 1e-6} {
        set best $buffer
        set best_delay $delay
        set best_latest $new_latest
        set score $new_score
      }
    }
    if {$best eq ""} break

    set inst [$block findInst $best]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {[llength [$output_net getBTerms]] > 0} break
    foreach name [dict get $below $best] {
      dict set arrivals $name [expr {[dict get $arrivals $name] - $best_delay}]
    }
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    dict unset below $best
    incr batch
    incr removed
    puts [format "removed %s: latest sink %.1f ps, expected %.1f ps, skew %.1f ps" $best $latest $best_latest $skew]
  }
  if {$batch == 0} break
  estimate_parasitics -placement
}
puts [format "delay buffer trim: %d removed, clk_core late arrivals %.1f to %.1f ps at SS" $removed $earliest $latest]

# SRAM CLOCK FEEDS
# After the trim the bank SRAMs were the latest sinks. Their buffers hang
# on register leaf nets up to 96 um away, all four banks on one net. Each
# SRAM buffer may instead take the ungated clock at the input of the
# nearest clk_core clock gate, directly or through one more buffer half
# way. Of the three feeds each SRAM keeps the one whose arrival lands
# nearest the mean register arrival.
set register_times {}
foreach pin $core_sinks {
  lappend register_times [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]

set gate_clocks {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]] ne "clk_core"} continue
  if {[string match u_switch.* [$inst getName]]} continue
  lappend gate_clocks [$inst findITerm CLK]
}

set feed_buffer [$db findMaster BUFx12_ASAP7_75t_L]
set feeds {}
set index 0
foreach entry $sram_clocks {
  set pin [[lindex $entry 0] findITerm clk]
  lassign [centre_of [$pin getBBox]] pin_x pin_y
  set best_distance 1e30
  foreach gate_pin $gate_clocks {
    lassign [centre_of [$gate_pin getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set gate_net [$gate_pin getNet]
      set gate_x $x
      set gate_y $y
    }
  }
  set buffer [odb::dbInst_create $block $feed_buffer clkbuf_sram_feed_$index]
  $buffer setLocation [expr {($gate_x + $pin_x) / 2}] [expr {($gate_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gate_net
  set feed_net [odb::dbNet_create $block clknet_sram_feed_$index]
  $feed_net setSigType CLOCK
  [$buffer findITerm Y] connect $feed_net
  set sram_input [[$block findInst clkbuf_sram_$index] findITerm A]
  lappend feeds [list $sram_input [$sram_input getNet] $gate_net $feed_net]
  incr index
}

set feed_times {}
foreach option {1 2 3} {
  foreach feed $feeds {
    set sram_input [lindex $feed 0]
    $sram_input disconnect
    $sram_input connect [lindex $feed $option]
  }
  estimate_parasitics -placement
  set times {}
  foreach entry $sram_clocks {
    lappend times [get_property [get_pins [[lindex $entry 0] getName]/clk] arrival_max_rise]
  }
  lappend feed_times $times
}

set index 0
foreach feed $feeds entry $sram_clocks {
  set choice 1
  set best_error 1e30
  foreach option {1 2 3} {
    set time [lindex $feed_times [expr {$option - 1}] $index]
    set error [expr {abs($time - $register_mean)}]
    if {$error < $best_error} {
      set choice $option
      set best_error $error
    }
  }
  set sram_input [lindex $feed 0]
  $sram_input disconnect
  $sram_input connect [lindex $feed $choice]
  if {$choice != 3} {
    odb::dbInst_destroy [$block findInst clkbuf_sram_feed_$index]
    odb::dbNet_destroy [lindex $feed 3]
  }
  puts [format "SRAM %s fed from %s, %.1f ps against a register mean of %.1f ps" \
    [[lindex $entry 0] getName] [lindex {{its register leaf} {the nearest gate clock} {a buffer off the nearest gate clock}} [expr {$choice - 1}]] \
    [lindex $feed_times [expr {$choice - 1}] $index] $register_mean]
  incr index
}
estimate_parasitics -placement

# DISTANT REGISTERS
# A register far from the rest of its clock gate's sinks lands in a leaf
# cluster of theirs. On t19 u_writer.ingest_first hung on a leaf buffer
# 102 um away beside the bank write registers, and its clock pin read
# 63.0 ps of slew at TT against 60. A register more than far_limit um from
# its leaf buffer gets a buffer of its own half way along, so that each
# half of the wire carries a quarter of the delay. The new buffer takes the
# leaf buffer's input, and so stands in the leaf level rather than below
# it: hung on the leaf net, it made that register the tree's latest sink at
# 468.7 ps, 14 ps after the tree's latest before.
set far_limit 40.0
set far_buffer [$db findMaster $clock_buffer_size]
set far_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  lassign [centre_of [$driver getBBox]] driver_x driver_y
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    if {![regexp {^(SDFH|DFF)} [[[$sink getInst] getMaster] getName]]} continue
    lassign [centre_of [$sink getBBox]] sink_x sink_y
    set distance [expr {(abs($sink_x - $driver_x) + abs($sink_y - $driver_y)) / double($dbu)}]
    if {$distance > $far_limit} {
      lappend far_sinks [list $sink $driver_x $driver_y $sink_x $sink_y $distance]
    }
  }
}
set index 0
foreach entry $far_sinks {
  lassign $entry sink driver_x driver_y sink_x sink_y distance
  set buffer [odb::dbInst_create $block $far_buffer clkbuf_far_$index]
  $buffer setLocation [expr {($driver_x + $sink_x) / 2}] [expr {($driver_y + $sink_y) / 2}]
  $buffer setPlacementStatus PLACED
  set net [$sink getNet]
  set leaf_buffer [[driver_of $net] getInst]
  set input [$leaf_buffer findITerm A]
  if {[string match clkbuf_* [$leaf_buffer getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
    [$buffer findITerm A] connect [$input getNet]
  } else {
    [$buffer findITerm A] connect $net
  }
  set far_net [odb::dbNet_create $block clknet_far_$index]
  $far_net setSigType CLOCK
  $sink disconnect
  $sink connect $far_net
  [$buffer findITerm Y] connect $far_net
  puts [format "distant register %s: %.1f um from its leaf buffer on %s, buffered half way from %s" \
    [[$sink getInst] getName] $distance [$net getName] [[[$buffer findITerm A] getNet] getName]]
  incr index
}
puts "distant registers: $index"
estimate_parasitics -placement

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean arrival at the registers, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# REPAIR
# Some margin is kept for the routed parasitics. Both corners are loaded
# here, which mixes them in clk_core's source latency but leaves paths
# between its own registers right. The reports time each corner alone.
set setup_margin 10
set hold_margin 5
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_stage 6_2_cts
