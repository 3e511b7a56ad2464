source [file join [file dirname [info script]] database.tcl]

# REG_ACK MOVED ALONG ITS EDGE
# The grade's [frozen] table must see a pin that left release 1.1's place.
set port [find_named BTerm reg_ack]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
lassign $shape layer x0 y0 x1 y1
set step 96
if {$x1 - $x0 > $y1 - $y0} {
  odb::dbBox_create $pin $layer $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}]
} else {
  odb::dbBox_create $pin $layer [expr {$x0 + $step}] $y0 [expr {$x1 + $step}] $y1
}
$pin setPlacementStatus PLACED
puts "reg_ack moved by $step database units"

save_database
