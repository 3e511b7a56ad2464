source $::env(FLOW_DIR)/6_open.tcl
source $::env(FLOW_DIR)/6_clocks.tcl
set work $::env(WORK)
read_db $::env(ODB)

# CONSTRAINTS
# Both gated sources must carry delays, so the case analysis that keeps
# clk_sb off the merge gate in func_bi is taken back after reading.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_pins u_switch.u_gate_sb/Y]

# PARASITICS
set block [ord::get_db_block]
if {[grt::have_detailed_route $block]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $work/written.spef
  read_spef $work/written.spef
  set source extracted
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set source "global routes"
} else {
  error "$::env(ODB) has neither detailed nor global routes"
}
puts "parasitics from $source"

write_verilog $work/written.v
write_sdf -corner $::env(CORNER) -digits 4 $work/written.sdf

# CLOCK PROBES
# The merge gate's output, both gated sources, and one register clock pin
# on every clk_core leaf net, which the testbench watches for short pulses.
set merge [$block findInst u_switch.u_merge]
if {$merge eq "NULL"} {
  error "no merge gate u_switch.u_merge"
}
set channel [open $work/probes.txt w]
puts $channel "switch [$merge getName] Y"
set sinks 0
foreach gate {u_switch.u_gate_bi u_switch.u_gate_sb} {
  if {[$block findInst $gate] eq "NULL"} {
    error "no clock gate $gate"
  }
  puts $channel "sink $gate Y"
  incr sinks
}
foreach net [leaf_nets [[$merge findITerm Y] getNet]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      puts $channel "sink [$inst getName] [[$iterm getMTerm] getName]"
      incr sinks
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $channel "sink [$inst getName] clk"
    incr sinks
  }
}
close $channel
puts "probes: merge gate and $sinks clock pins and gate outputs"
if {$sinks < 8} {
  error "only $sinks clk_core sinks found"
}
