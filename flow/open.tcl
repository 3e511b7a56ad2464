source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# SCAN FLOP SIZES
# Scan flops stay out of mapping, and the list kept them out of repair too,
# which left high-fanout sample registers at SDFHx1. A speed grade lets
# repair size the rising-edge ones (SIZE_SCAN_FLOPS).
if {[info exists ::env(SIZE_SCAN_FLOPS)] && $::env(SIZE_SCAN_FLOPS)} {
  set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells SDF*]
  lappend dont_use_cells SDFL*
}

# TIMING LIBRARIES
# The kit's fast RVT XOR and half-adder views carry arcs that its slow views
# lack. The timer reports each one (STA-1111), and the warnings are muted here.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners ss ff
foreach lib [corner_libraries SS] {
  read_liberty -corner ss $lib
}
foreach lib [corner_libraries FF] {
  read_liberty -corner ff $lib
}
# The SRAM has a typical view only, which serves both corners. The timer keeps
# one library per name, so the fast corner reads a renamed run-time copy.
read_liberty -corner ss $macro_liberty
set macro_liberty_ff $build_dir/[file rootname [file tail $macro_liberty]]_ff.lib
set source [open $macro_liberty]
set text [read $source]
close $source
regsub {library\s*\(\s*(\w+)\s*\)} $text {library (\1_ff)} text
set copy [open $macro_liberty_ff w]
puts -nonewline $copy $text
close $copy
read_liberty -corner ff $macro_liberty_ff

# STAGE DATABASES
proc read_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# GRID SNAPPING
proc snap_up {value step {origin 0.0}} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc snap_down {value step {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# SCAN TWINS
proc scan_twin {inst} {
  global scan_exclude
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([LRS]+)$} $master -> drive vt]} {
    return ""
  }
  foreach pattern $scan_exclude {
    if {[regexp $pattern [$inst getName]]} {
      return ""
    }
  }
  return SDFHx${drive}_ASAP7_75t_$vt
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# SUPPLY CHECK
proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins are not connected"
  }
}

# CONSTRAINTS
# Every object query in the SDC must match something. The timer only warns
# about an empty match, so each query is wrapped to stop the flow instead.
proc read_constraints {sdc} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    if {[info commands ::strict_$command] eq ""} {
      rename ::$command ::strict_$command
      proc ::$command {args} [string map [list COMMAND $command] {
        set found [::strict_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
          error "COMMAND $args matches nothing"
        }
        return $found
      }]
    }
  }
  # In scan_shift the flow's sessions read the SDC with scan_en and
  # test_mode free (see release_test_controls), so that the port budgets
  # count from the mean arrival over every register, the gated ones too, as
  # sign-off's do. A session that writes the SDC out holds them
  # (::hold_test_controls).
  set free [expr {[info exists ::env(MODE)] && $::env(MODE) eq "scan_shift" && \
    !([info exists ::hold_test_controls] && $::hold_test_controls)}]
  if {$free} {
    rename ::set_case_analysis ::set_case_analysis_of_sdc
    proc ::set_case_analysis {value objects} {
      set kept {}
      foreach object $objects {
        if {[get_full_name $object] ni {scan_en test_mode}} {
          lappend kept $object
        }
      }
      if {[llength $kept] > 0} {
        ::set_case_analysis_of_sdc $value $kept
      }
    }
  }
  set status [catch {read_sdc $sdc} message options]
  if {$free} {
    rename ::set_case_analysis {}
    rename ::set_case_analysis_of_sdc ::set_case_analysis
  }
  return -options $options $message
}

# Any check_setup warning, such as an unconstrained endpoint, stops the flow.
# The one exception is an output port that carries a generated clock. The
# timer lists it as an unconstrained endpoint, though it is the forwarded
# clock itself and the data beside it is timed against it.
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks > $report

  set outputs {}
  foreach port [all_outputs] {
    lappend outputs [get_full_name $port]
  }
  set forwarded {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] in $outputs} {
        lappend forwarded [get_full_name $source]
      }
    }
  }

  set channel [open $report]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set problems {}
  set listed -1
  set expected 0
  foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> count]} {
      set listed 0
      set expected $count
    } elseif {$listed >= 0 && [regexp {^  (\S+)$} $line -> name]} {
      incr listed
      if {$name ni $forwarded} {
        lappend problems "unconstrained endpoint $name"
      }
    } elseif {$line ne ""} {
      lappend problems $line
    }
  }
  if {$listed >= 0 && $listed != $expected} {
    lappend problems "check_setup names $listed of $expected unconstrained endpoints"
  }
  if {[llength $problems] > 0} {
    puts [join [lrange $problems 0 19] "\n"]
    error "check_setup: [llength $problems] lines not accepted, see $report"
  }
  puts "check_setup clean, forwarded clock ports accepted: [join $forwarded { }]"
}

# HOLD REPAIR
# Hold repair may use HB1xp67, the kit's smallest delay cell, which the
# dont-use list bars with the other fractional-drive cells. It takes a fifth
# less area than BUFx2 for each fix, and stays barred for every other repair.
#
# The SRAM inputs lose more hold from global to detailed routes than the
# register inputs do (on t11b about 11 ps against 5 to 6), so they may ask
# for a larger margin. It is given as more hold uncertainty on the SRAMs'
# clock pins for the repair alone, on top of the 8 ps that
# constraints/margins.tcl sets for every clock.
set hold_uncertainty 8
proc repair_hold {margin {sram_margin {}}} {
  set sram_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]
  if {$sram_margin ne "" && [llength $sram_clocks] == 0} {
    error "repair_hold: no SRAM clock pin found for the SRAM margin"
  }
  if {$sram_margin ne ""} {
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $sram_margin - $margin}] $sram_clocks
  }
  set delay_cells [get_lib_cells HB1xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
  if {$sram_margin ne ""} {
    set_clock_uncertainty -hold $::hold_uncertainty $sram_clocks
  }
}

# SCAN SHIFT TEST CONTROLS
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# which leaves every gated register, and through the clock switch's bi gate
# all of clk_core, unclocked in shift. The flow frees scan_en and test_mode
# while reading the constraints (read_constraints) and gives them the scan
# ports' budget, so that their own paths stay timed. Sign-off's modes keep
# both held at 1 and still time the gated registers.
proc release_test_controls {} {
  set controls [get_ports {scan_en test_mode}]
  if {[info exists ::hold_test_controls] && $::hold_test_controls} {
    unset_case_analysis $controls
  }
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max [expr {0.40 * [get_property [get_clocks scan_clk] period]}] $controls
  set_input_delay {*}$outside -min 0 $controls
}
