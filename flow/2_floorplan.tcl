source [file join [file dirname [info script]] open.tcl]

# NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_verilog $build_dir/1_synth.v
link_design $top

set block [ord::get_db_block]
set db [ord::get_db]

# AREA FROM THE NETLIST
set cell_area 0.0
set scan_extra 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set scan_extra [expr {$scan_extra + [master_area [$db findMaster $twin]] - [master_area $master]}]
  }
}
if {$macro_count != 8} {
  error "expected eight SRAM macros, found $macro_count"
}

# OUTLINE
set macro_master_db [$db findMaster $macro_master]
set dbu [$block getDbUnitsPerMicron]
set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
set macro_row_width [expr {8 * ($macro_width + $channel_width)}]

# The outline is frozen with the RTL. The area that the netlist asks for at
# the planned utilization, and the width that the SRAM row needs, are still
# derived and must fit inside it, or the stage stops.
set core_area_target [expr {(($cell_area + $scan_extra) * (1.0 + $tree_and_repair) + $macro_area) / $utilization}]
set height_by_area [snap_up [expr {sqrt($core_area_target / $aspect)}] $height_step]
set height_by_row [snap_up [expr {($macro_row_width + 2 * $channel_width) / $aspect}] $height_step]
set core_width [lindex $core_size 0]
set core_height [lindex $core_size 1]
if {$core_area_target > $core_width * $core_height + 1e-6} {
  error [format "the netlist needs %.1f um2 of core at %.0f%%, the frozen outline has %.1f um2" \
    $core_area_target [expr {100 * $utilization}] [expr {$core_width * $core_height}]]
}
if {max($height_by_area, $height_by_row) > $core_height + 1e-6} {
  error [format "the netlist needs a core %.3f um high, the frozen outline is %.3f um" \
    [expr {max($height_by_area, $height_by_row)}] $core_height]
}
if {$macro_row_width + 2 * $channel_width > $core_width + 1e-6} {
  error [format "the SRAM row needs %.3f um, the frozen core is %.3f um wide" \
    [expr {$macro_row_width + 2 * $channel_width}] $core_width]
}

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# SRAM ROW
# Kernel SRAMs fill the west half from the edge and record banks the east
# half up to the edge, each with its pin channel on its west side.
set kernels {}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set name [$inst getName]
  if {[regexp {u_lane([0-3])[./]u_kernel} $name -> lane]} {
    dict set kernels $lane $name
  } elseif {[regexp {u_bank([0-3])[./]} $name -> bank]} {
    dict set banks $bank $name
  } else {
    error "SRAM $name is neither a kernel nor a record bank"
  }
}
if {[dict size $kernels] != 4 || [dict size $banks] != 4} {
  error "expected four kernel SRAMs and four record banks"
}

set site_width 0.054
set macro_y [expr {$core_ury - $macro_height}]
set x $core_llx
foreach lane {0 1 2 3} {
  set x [snap_up [expr {$x + $channel_width}] $site_width $core_llx]
  place_macro -macro_name [dict get $kernels $lane] -location [list $x $macro_y] -orientation R0
  set x [expr {$x + $macro_width}]
}
set kernel_row_end $x
set right $core_urx
foreach bank {3 2 1 0} {
  set x [snap_down [expr {$right - $macro_width}] $site_width $core_llx]
  place_macro -macro_name [dict get $banks $bank] -location [list $x $macro_y] -orientation R0
  set right [expr {$x - $channel_width}]
}
set bank_row_start $right

# PINS
source [file join [file dirname [info script]] .. floorplan pins.tcl]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# REPORT
set report [open $build_dir/2_floorplan.rpt w]
puts $report [format "standard cells          %10.1f um2" $cell_area]
puts $report [format "scan flop increase      %10.1f um2" $scan_extra]
puts $report [format "tree and repair (%2.0f%%)  %10.1f um2" [expr {100 * $tree_and_repair}] \
  [expr {($cell_area + $scan_extra) * $tree_and_repair}]]
puts $report [format "macros (%d)              %10.1f um2" $macro_count $macro_area]
puts $report [format "target core at %2.0f%%     %10.1f um2" [expr {100 * $utilization}] $core_area_target]
puts $report [format "core                    %7.3f x %7.3f um (%.1f um2)" $core_width $core_height \
  [expr {$core_width * $core_height}]]
puts $report [format "derived core height     %7.3f um (area), %7.3f um (SRAM row)" $height_by_area $height_by_row]
puts $report [format "die                     %7.3f x %7.3f um" $die_urx $die_ury]
puts $report [format "SRAM row                %7.3f um of %7.3f um, middle gap %.3f um" \
  $macro_row_width $core_width [expr {$bank_row_start - $kernel_row_end}]]
close $report
report_design_area

write_stage 2_floorplan
