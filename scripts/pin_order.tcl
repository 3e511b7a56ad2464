set odb_file $::env(ODB)
set out_file $::env(OUT)
set_thread_count 1
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PINS BY EDGE
# Each pin goes to the die edge nearest its shape and is placed along that
# edge by its centre.
set edges {south {} west {} north {} east {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "$name has [llength $boxes] pin shapes, one expected"
  }
  set box [lindex $boxes 0]
  set metal [[$box getTechLayer] getName]
  set distances [list \
    south [expr {[$box yMin] - [$die yMin]}] \
    west [expr {[$box xMin] - [$die xMin]}] \
    north [expr {[$die yMax] - [$box yMax]}] \
    east [expr {[$die xMax] - [$box xMax]}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  if {[dict get $distances $edge] != 0} {
    error "$name lies [expr {double([dict get $distances $edge]) / $dbu}] um inside the $edge edge"
  }
  if {$edge in {south north}} {
    set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  } else {
    set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set direction [string tolower [$bterm getIoType]]
  dict lappend edges $edge [list $position $name $direction $metal]
}

# TABLES
set titles {
  south "South edge, west to east"
  west "West edge, south to north"
  north "North edge, west to east"
  east "East edge, south to north"
}
set channel [open $out_file w]
puts $channel ".. Written by scripts/pin_order.tcl from $odb_file. Do not edit."
foreach edge {south west north east} {
  set pins [lsort -real -index 0 [dict get $edges $edge]]
  if {[llength $pins] == 0} continue
  set axis [expr {$edge in {south north} ? "x" : "y"}]
  puts $channel ""
  puts $channel ".. csv-table:: [dict get $titles $edge] ([llength $pins] pins)"
  puts $channel "   :header: \"Order\", \"Pin\", \"Direction\", \"$axis (um)\", \"Metal\""
  puts $channel "   :widths: 8, 20, 12, 12, 8"
  puts $channel ""
  set order 0
  foreach pin $pins {
    lassign $pin position name direction metal
    puts $channel [format "   %d, %s, %s, %.3f, %s" [incr order] $name $direction $position $metal]
  }
}
close $channel
puts "wrote $out_file"
