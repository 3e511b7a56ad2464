source $::env(SETTINGS)

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set die [$block getDieArea]

# OUTLINE
set aspect_found [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
if {abs($aspect_found - $aspect) > 0.01} {
  fail "core aspect $aspect_found, expected $aspect"
} else {
  pass "core aspect [format %.3f $aspect_found]"
}

# UTILIZATION
# Placement must stay at or below the starting utilization, because the
# reserve above it belongs to the clock tree and later repair.
set cell_area 0.0
set macro_area 0.0
set macros {}
# Fill cells, which the final stage places in every gap, are no load.
proc is_fill {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
}
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$placed_utilization > $utilization || $placed_utilization < $utilization - 0.10} {
  fail [format "utilization %.3f outside %.2f to %.2f" $placed_utilization [expr {$utilization - 0.10}] $utilization]
} else {
  pass [format "utilization %.3f" $placed_utilization]
}

# MACROS
# Upright, flush with the north core edge, kernels west and banks east in the
# order K0 to K3 then B0 to B3, each with a free pin channel on its west side.
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, expected 8"
}
set row {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend row [list [um [$box xMin]] $inst]
  if {[$inst getOrient] ne "R0"} {
    fail "[$inst getName] orientation [$inst getOrient], expected R0"
  }
  if {abs([um [$box yMax]] - $core_top) > 0.001} {
    fail "[$inst getName] top at [um [$box yMax]], core top at $core_top"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed"
  }
  if {[um [$box xMin]] < $core_left || [um [$box xMax]] > $core_right} {
    fail "[$inst getName] leaves the core"
  }
}
set failures_before $failures
set expected_roles {K0 K1 K2 K3 B0 B1 B2 B3}
set index 0
set previous_right $core_left
foreach entry [lsort -real -index 0 $row] {
  lassign $entry left inst
  set name [$inst getName]
  if {[regexp {u_lane([0-3])[./]u_kernel} $name -> lane]} {
    set role K$lane
  } elseif {[regexp {u_bank([0-3])[./]} $name -> bank]} {
    set role B$bank
  } else {
    set role unknown
  }
  if {$role ne [lindex $expected_roles $index]} {
    fail "macro $index from the west is $name ($role), expected [lindex $expected_roles $index]"
  }
  set half [expr {$left < ($core_left + $core_right) / 2 ? "west" : "east"}]
  if {([string index $role 0] eq "K") != ($half eq "west")} {
    fail "$name lies in the $half half"
  }
  set channel [expr {$left - $previous_right}]
  if {$channel < $channel_width - 0.06} {
    fail [format "%s pin channel %.3f um, expected %.3f" $name $channel $channel_width]
  }
  set previous_right [um [[$inst getBBox] xMax]]
  incr index
}
if {$failures == $failures_before} {
  pass "macro row in order K0 to B3, upright and flush north"
}

# KEEP-OUTS
# No cell inside a macro halo, and no pin channel filled beyond its limit.
lassign $macro_halo halo_x halo_y
set halo_hits 0
set channel_area [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [is_fill $inst]} continue
  set box [$inst getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  foreach macro $macros {
    set mbox [$macro getBBox]
    set mx1 [expr {[um [$mbox xMin]] - $halo_x}]
    set my1 [expr {[um [$mbox yMin]] - $halo_y}]
    set mx2 [expr {[um [$mbox xMax]] + $halo_x}]
    set my2 [expr {[um [$mbox yMax]] + $halo_y}]
    if {$x1 < $mx2 - 1e-4 && $x2 > $mx1 + 1e-4 && $y1 < $my2 - 1e-4 && $y2 > $my1 + 1e-4} {
      if {[incr halo_hits] <= 10} {
        fail "[$inst getName] inside the halo of [$macro getName]"
      }
    }
    set channel_left [expr {[um [$mbox xMin]] - $channel_width}]
    if {$x1 >= $channel_left - 1e-4 && $x2 <= [um [$mbox xMin]] + 1e-4 && $y1 >= [um [$mbox yMin]] - 1e-4} {
      set used [expr {[dict exists $channel_area [$macro getName]] ? [dict get $channel_area [$macro getName]] : 0.0}]
      dict set channel_area [$macro getName] [expr {$used + ($x2 - $x1) * ($y2 - $y1)}]
    }
  }
}
if {$halo_hits == 0} {
  pass "no cell inside a macro halo"
}
set densest 0.0
foreach macro $macros {
  set mbox [$macro getBBox]
  set free [expr {($channel_width - $halo_x) * ([um [$mbox yMax]] - [um [$mbox yMin]])}]
  set used [expr {[dict exists $channel_area [$macro getName]] ? [dict get $channel_area [$macro getName]] : 0.0}]
  set density [expr {100.0 * $used / $free}]
  set densest [expr {max($densest, $density)}]
  if {$density > $channel_density} {
    fail [format "channel of %s at %.0f%%, limit %d%%" [$macro getName] $density $channel_density]
  }
}
pass [format "densest pin channel %.0f%%, limit %d%%" $densest $channel_density]

# PINS
# South edge west to east: the output bus on the western third, then the
# ingest bus on the eastern half. West edge south to north: clk_ras and
# rst_ras_n first.
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set output_bus [concat out_valid out_ready [bus_bits out_tag 8] [bus_bits out_mark 4] [bus_bits out_data 48]]
set ingest_bus [concat in_clk in_valid in_ready in_first [bus_bits in_tag 8] [bus_bits in_data 128]]
set die_width [um [$die xMax]]
set south {}
set west {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [string map {\\ {}} [$bterm getName]]
  set box [$bterm getBBox]
  set pins [$bterm getBPins]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {$layer in {M8 M9}} {
    fail "pin $name on $layer"
  }
  if {[$box yMin] == [$die yMin]} {
    lappend south [list [um [$box xMin]] $name]
  } elseif {[$box xMin] == [$die xMin]} {
    lappend west [list [um [$box yMin]] $name]
  } else {
    fail "pin $name is on neither the south nor the west edge"
  }
}
set south_order {}
foreach entry [lsort -real -index 0 $south] {
  lappend south_order [lindex $entry 1]
}
if {$south_order ne [concat $output_bus $ingest_bus]} {
  fail "south pin order differs from the output bus then the ingest bus"
} else {
  pass "south pin order"
}
foreach entry $south {
  lassign $entry x name
  if {$name in $output_bus && $x > $die_width / 3.0} {
    fail "output pin $name at $x um, east of the western third"
  }
  if {$name in $ingest_bus && $x < $die_width / 2.0} {
    fail "ingest pin $name at $x um, west of the eastern half"
  }
}
set failures_before $failures
set west_order {}
foreach entry [lsort -real -index 0 $west] {
  lappend west_order [lindex $entry 1]
}
if {[lrange $west_order 0 1] ne {clk_ras rst_ras_n}} {
  fail "west edge begins with [lrange $west_order 0 1], expected clk_ras rst_ras_n"
}
foreach name {clk_bi clk_sb clk_cfg scan_clk rst_core_n rst_cfg_n reg_req reg_ack test_mode scan_en} {
  if {$name ni $west_order} {
    fail "$name is not on the west edge"
  }
}
if {$failures == $failures_before} {
  pass "west pins from clk_ras and rst_ras_n northwards"
}

# ROUTING LAYERS
# Signals stay on M1 to M7, and only the grid uses M8 and M9. Via stacks
# leave short landing pads on the layers between, so only shapes longer than
# 5 um count as straps.
if {[lindex $signal_layers 1] ni {M2 M3 M4 M5 M6 M7}} {
  fail "signal layers reach [lindex $signal_layers 1]"
}
if {[lindex $clock_layers 1] ni {M2 M3 M4 M5 M6 M7}} {
  fail "clock layers reach [lindex $clock_layers 1]"
}
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && max([$box getDX], [$box getDY]) > 5 * $dbu} {
        dict set grid_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set grid_layers [lsort [dict keys $grid_layers]]
if {$grid_layers ne {M1 M2 M5 M8 M9}} {
  fail "grid wires on $grid_layers, expected M1 M2 M5 M8 M9"
} else {
  pass "grid on $grid_layers"
}

# SCAN FLOPS
set scan_flops 0
set plain_flops 0
set open_enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_enables
    }
  } elseif {[string match DFF* $master]} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[regexp $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      incr plain_flops
      if {$plain_flops <= 10} {
        puts "  off the chains: [$inst getName] ($master)"
      }
    }
  } elseif {[string match ICG* $master] && [[$inst findITerm SE] getNet] eq "NULL"} {
    fail "clock gate [$inst getName] has an open SE pin"
  }
}
if {$scan_flops == 0} {
  fail "no scan flops"
}
if {$open_enables > 0} {
  fail "$open_enables scan flops with an open SE or SI pin"
}
if {$plain_flops > 0} {
  fail "$plain_flops functional flops off the chains, outside the scan exclusions"
} else {
  pass "$scan_flops scan flops, no functional flop off the chains"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
