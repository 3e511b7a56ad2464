set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Pins sit on M5 tracks along the south edge and on M4 tracks along the west edge.
set track_offset 0.012
set track_pitch 0.048
set pin_depth 0.192
set pin_width 0.024

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc spread_pins {edge pins from to} {
  global track_offset track_pitch pin_depth pin_width
  set step [expr {($to - $from) / [llength $pins]}]
  set position [expr {$from + $step / 2.0}]
  foreach pin $pins {
    set track [expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}]
    if {$edge eq "south"} {
      place_pin -pin_name $pin -layer M5 -location [list $track 0] \
        -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer M4 -location [list 0 $track] \
        -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# SOUTH EDGE
# The output bus takes the western third, under the output buffer. The ingest
# bus takes the eastern half, under the segment writer and the record banks.
set output_bus [concat out_valid out_ready [bus_bits out_tag 8] [bus_bits out_mark 4] [bus_bits out_data 48]]
set ingest_bus [concat in_clk in_valid in_ready in_first [bus_bits in_tag 8] [bus_bits in_data 128]]
spread_pins south $output_bus $core_left [expr {$die_width / 3.0}]
spread_pins south $ingest_bus [expr {$die_width / 2.0}] $core_right

# WEST EDGE
# Clocks, resets and the register port share the band under the SRAM row,
# with clk_ras and rst_ras_n at the south end beside the output buffer. The
# test ports run up beside the first kernel SRAM channel.
set sram_bottom $core_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_bottom [expr {min($sram_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}

set band_pins [concat clk_ras rst_ras_n clk_bi clk_sb scan_clk rst_core_n clk_cfg rst_cfg_n \
  reg_req reg_write [bus_bits reg_addr 12] [bus_bits reg_wdata 32] reg_ack [bus_bits reg_rdata 32]]
set test_pins [concat test_mode scan_en [bus_bits scan_in 16] [bus_bits scan_out 16]]
spread_pins west $band_pins $core_bottom $sram_bottom
spread_pins west $test_pins $sram_bottom $core_top
