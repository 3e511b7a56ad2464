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
# The merge gate drives the 100 um from the west edge to the tree's root in
# the middle of the band, and each clock gate the root of its own subtree.
# Both are upsized, and the switch is legalized again before it is held.
set db [ord::get_db]
[$block findInst u_switch.u_merge] swapMaster [$db findMaster OR2x6_ASAP7_75t_L]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} continue
  if {[string match u_switch.* [$inst getName]]} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
  } else {
    $inst swapMaster [$db findMaster ICGx3_ASAP7_75t_L]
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
set_cts_config -skip_nets {clk_bi_selected clk_sb_selected}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a clock buffer of its own in the pin channel beside its
# clock pin, driven from the same net as the leaf buffer of the ungated
# register nearest that pin, so that it sits at the registers' depth of the
# tree. The SRAM clock pin carries 25 fF, which must not hang on a long wire.
proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

# FORWARDED CLOCK ON ITS LEAF
lassign [centre_of [$forward_port getBBox]] port_x port_y
lassign [nearest_leaf $core_root $port_x $port_y] leaf distance
$forward_port connect $leaf
$leaf rename in_clk
puts [format "in_clk on %s, %.1f um from its nearest register" [$leaf getName] [expr {$distance / double($dbu)}]]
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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_stage 6_2_cts
