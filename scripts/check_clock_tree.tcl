source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(MODE)
set max_leaf_sinks 100
set min_tree_sinks 32

# SLOW CORNER
# Every flavour is read, so that cells that repair swapped to SLVT are timed too.
set vt_names {LVT RVT SLVT}
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib [corner_libraries SS] {
  read_liberty $lib
}
read_liberty $macro_liberty

read_db $::env(ODB)
# PARASITICS
# Routed wires are extracted, global routes and placed cells estimated.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {[grt::have_detailed_route [ord::get_db_block]]} {
  # The timer sees extracted wires only once they are read back as SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_tree_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
set sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc $::env(SDC)
}
read_sdc $sdc

# The switch's gates are NAND2 cells, whose enable pin carries data arrivals
# onto the clock network. Insertion and skew count the clock's own edges.
set gate_cells [get_cells -quiet {u_switch.u_gate_bi_nand u_switch.u_gate_sb_nand}]
if {[llength $gate_cells] > 0} {
  set_disable_timing -from A -to Y $gate_cells
}

# TARGETS
# clk_core is timed from the source port that the mode selects.
set insertion_limit [dict create clk_core 420.0 clk_ras 350.0]
set skew_limit 80.0
set required {clk_core clk_ras clk_cfg}
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach name $required {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] == 0} {
    fail "$mode has no clock $name"
  } elseif {![get_property $clock is_propagated]} {
    fail "$name is ideal in $mode, the constraints did not propagate it"
  }
}

# SINKS BY CLOCK
# Sinks are the register clock pins and the SRAM clock pins. Clock gates
# are part of the tree, not sinks.
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/clk]
    dict set sinks [get_full_name $pin] $pin
    lappend macro_pins [get_full_name $pin]
  }
}

# A register on the falling edge (the clock switch's gate flops, behind an
# inverter) sees its active edge half a period after the rising one, which
# is taken off its arrival.
set falling [dict create]
foreach pin [all_registers -edge_triggered -clock_pins -fall_clock [all_clocks]] {
  dict set falling [get_full_name $pin] 1
}

set domains [dict create]
set macro_count [dict create]
set unclocked 0
dict for {pin_name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  if {[llength $clocks] > 1} {
    fail "[get_full_name $pin] is reached by [llength $clocks] clocks: [get_full_name $clocks]"
  }
  set clock [get_full_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "[get_full_name $pin] has no rising arrival of $clock"
    continue
  }
  if {[dict exists $falling $pin_name]} {
    set arrival [expr {$arrival - [get_property [get_clocks $clock] period] / 2.0}]
  }
  dict lappend domains $clock [list $arrival [get_full_name $pin] [get_nets -of_objects $pin]]
  if {$pin_name in $macro_pins} {
    dict incr macro_count $clock
  }
}
puts "$mode: [dict size $sinks] sinks, $unclocked without a clock, constraints $sdc"

# INSERTION AND SKEW
# Both come from late arrivals at SS with the mode's derates, measured from
# the clock's source port edge.
foreach name $required {
  if {![dict exists $domains $name]} {
    fail "$name has no registers in $mode"
  }
}
dict for {clock entries} $domains {
  set entries [lsort -real -index 0 $entries]
  set earliest [lindex $entries 0]
  set latest [lindex $entries end]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

  # A propagated generated clock's arrivals already hold the way from the
  # master's port to its source pin (the test mux, the switch's gate and the
  # merge gate for clk_core), which is reported on its own.
  set source_latency 0.0
  if {[get_property [get_clocks $clock] is_generated]} {
    foreach source [get_property [get_clocks $clock] sources] {
      set source_latency [expr {max($source_latency, [get_property $source arrival_max_rise])}]
    }
  }
  set insertion [lindex $latest 0]

  set leaf_sinks [dict create]
  foreach entry $entries {
    dict incr leaf_sinks [lindex $entry 2]
  }
  set widest 0
  set widest_net ""
  set buffered 0
  dict for {net count} $leaf_sinks {
    if {$count > $widest} {
      set widest $count
      set widest_net [get_full_name $net]
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $driver] ref_name]]} {
        incr buffered
      }
    }
  }
  set macros [expr {[dict exists $macro_count $clock] ? [dict get $macro_count $clock] : 0}]

  puts [format "%s %-8s sinks %5d (%d SRAM)  leaf nets %4d (%d buffered), widest %4d  insertion %7.1f ps  skew %6.1f ps" \
    $mode $clock [llength $entries] $macros [dict size $leaf_sinks] $buffered $widest $insertion $skew]
  puts "    source   [format %.1f $source_latency] ps to the clock's own source pin"
  puts "    earliest [format %.1f [lindex $earliest 0]] ps at [lindex $earliest 1]"
  puts "    latest   [format %.1f $insertion] ps at [lindex $latest 1]"

  # An unbuilt tree leaves hundreds of sinks on one net, while the tree
  # builder's leaf clusters hold a few dozen, each behind a buffer. The
  # switch's own flops are few enough to hang on their source directly.
  if {$widest > $max_leaf_sinks} {
    fail "$clock: no clock tree built, $widest_net drives $widest sinks"
  } elseif {[llength $entries] > $min_tree_sinks && $buffered == 0} {
    fail "$clock: no clock tree built, none of its [dict size $leaf_sinks] leaf nets is driven by a buffer"
  }
  if {[dict exists $insertion_limit $clock] && $insertion > [dict get $insertion_limit $clock]} {
    fail [format "%s insertion %.1f ps is over %.0f ps in %s" $clock $insertion [dict get $insertion_limit $clock] $mode]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps is over %.0f ps in %s" $clock $skew $skew_limit $mode]
  }
}

if {$failures > 0} {
  puts "CLOCK TREE FAIL $mode: $failures"
  exit 1
}
puts "CLOCK TREE PASS $mode"
