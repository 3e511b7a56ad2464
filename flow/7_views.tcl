set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set flow_dir [file dirname [info script]]

# Timing views load one corner, because with both loaded the fast view gets
# the slow corner's clock latency.
if {$view in {liberty sdc}} {
  source [file join $flow_dir 6_open.tcl]
} else {
  source [file join $flow_dir open.tcl]
}
source [file join $flow_dir 6_check_setup.tcl]
# The final stage: 6_final for a full build, 8_final after the switch ECO.
set final [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "6_final"}]
read_stage $final
set block [ord::get_db_block]

# A writer that fails can leave only a message, and the file of an earlier
# session in place, so every view is checked for its time and size.
set session_start [clock seconds]
proc written {file} {
  if {![file exists $file] || [file size $file] == 0 || [file mtime $file] < $::session_start} {
    error "$file was not written"
  }
  puts "wrote $file"
}

switch $view {
  lef {
    # ABSTRACT
    # Every layer that the block uses is blocked whole, so the top routes
    # over it only on layers that the block leaves free.
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    written $views_dir/$top.lef
  }

  netlist {
    # PHYSICAL CELLS
    # Taps, fill and decaps have supply pins only.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
          }
        }
        if {$signals == 0} {
          lappend physical [$master getName]
        }
      }
    }

    # NETLISTS
    write_verilog -remove_cells $physical $views_dir/$top.v
    written $views_dir/$top.v
    write_verilog -include_pwr_gnd $views_dir/${top}_physical.v
    written $views_dir/${top}_physical.v
  }

  spef {
    # EXTRACTION
    # The kit has one set of extraction rules, which serves both corners.
    if {![grt::have_detailed_route $block]} {
      error "$final has no detailed route, so there is nothing to extract"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views_dir/$top.spef
    written $views_dir/$top.spef
  }

  liberty -
  sdc {
    set mode $::env(MODE)
    set corner $::env(CORNER)
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set ::clock_tree_built [expr {$view eq "sdc"}]

    # DRIVING CELLS
    # write_timing_model counts a port's driving cell into every arc from
    # it, and the top adds its own driver again, which hides hold at the
    # top. The timing models therefore get no driving cell. The written SDC
    # keeps the one on the data inputs, which the port budgets assume, and
    # leaves it off the clock ports, where it would shift every arc of a
    # model made from that SDC.
    rename set_driving_cell set_driving_cell_of_sdc
    proc set_driving_cell {args} {
      if {$::view eq "liberty"} {
        puts "set_driving_cell left out of the timing model"
        return
      }
      set clock_ports {}
      foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
          lappend clock_ports [get_full_name $source]
        }
      }
      set data_ports {}
      set left_out {}
      foreach port [lindex $args end] {
        if {[get_full_name $port] in $clock_ports} {
          lappend left_out [get_full_name $port]
        } else {
          lappend data_ports $port
        }
      }
      puts "set_driving_cell left off the clock ports [lsort $left_out]"
      if {[llength $data_ports] > 0} {
        set_driving_cell_of_sdc {*}[lrange $args 0 end-1] $data_ports
      }
    }

    # The written SDC keeps scan_en and test_mode held, as sign-off reads them.
    set ::hold_test_controls [expr {$view eq "sdc"}]
    read_constraints $::env(SDC)
    rename set_driving_cell {}
    rename set_driving_cell_of_sdc set_driving_cell

    if {$view eq "sdc"} {
      # MODE CONSTRAINTS
      # The SDC is written before the scan_shift session frees the test
      # controls, so the top holds both at 1 as sign-off does.
      set sdc $views_dir/${top}_$mode.sdc
      write_sdc -no_timestamp $sdc
      written $sdc

      # The SRAM's derate names its library, which a fast corner can read
      # under another name (fakeram_256x128_ff here), and the timer then
      # drops the derate with only a warning. The file names the cell in any
      # library.
      set channel [open $sdc]
      set text [read $channel]
      close $channel
      regsub -all {get_lib_cells \{[^{}/ ]+/([^{}/ ]+)\}} $text {get_lib_cells {*/\1}} text
      set channel [open $sdc w]
      puts -nonewline $channel $text
      close $channel

      if {$mode eq "scan_shift"} {
        release_test_controls
      }
      check_mode_constraints $build_dir/7_views_${mode}_sdc_check_setup.rpt
    } else {
      check_mode_constraints $build_dir/7_views_${mode}_${corner}_check_setup.rpt

      # A Liberty arc can only refer to a clock port, so the generated core
      # clock and its forwarded copy are removed. clk_bi or clk_sb then
      # reaches the core through the switch, with the same latency. The port
      # delays were read before the tree was marked built, so that none has
      # a reference pin, because OpenSTA can crash after deleting one.
      delete_generated_clock [get_clocks {in_clk clk_core}]
      set_propagated_clock [all_clocks]
      write_sdc -no_timestamp $build_dir/7_views_${mode}_${corner}_model.sdc

      # PARASITICS
      # Routed wires are extracted, global routes estimated.
      if {[grt::have_detailed_route $block]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        set spef $build_dir/7_views_${mode}_$corner.spef
        write_spef $spef
        read_spef $spef
        set parasitics extracted
      } elseif {[grt::have_routes]} {
        estimate_parasitics -global_routing
        set parasitics "estimated from global routes"
      } else {
        error "$final has no routes"
      }

      # TIMING MODEL
      set library $views_dir/${top}_${mode}_$corner.lib
      write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $library
      written $library

      # SUPPLY PINS AND PARASITICS
      # write_timing_model lists VDD and VSS as signal inputs, which the top
      # would then time and drive. They become pg_pins, as in the kit's
      # cells, with the corner's voltage. The library's comment names the
      # parasitics, so that a model from estimates is not taken for a final one.
      set channel [open $library]
      set text [read $channel]
      close $channel
      if {[regsub {comment\s*:\s*"";} $text "comment : \"parasitics $parasitics\";" text] != 1} {
        error "$library has no empty comment"
      }
      if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
        error "$library has no nom_voltage"
      }
      set maps ""
      foreach bterm [$block getBTerms] {
        set type [$bterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set name [$bterm getName]
        set level [expr {$type eq "POWER" ? $voltage : 0}]
        set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
        set group "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
        set pg_pin "pg_pin(\"$name\") {\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    }"
        if {[regsub $group $text $pg_pin text] != 1} {
          error "$library: no supply pin $name to rewrite"
        }
        append maps "  voltage_map ($name, $level);\n"
      }
      regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$maps" text
      set channel [open $library w]
      puts -nonewline $channel $text
      close $channel
    }
  }

  default {
    error "unknown view $view"
  }
}
