source [file join [file dirname [info script]] database.tcl]

proc pin_shape {port} {
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  return [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc place_shape {port shape} {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin {*}$shape
  $pin setPlacementStatus PLACED
}

# OUT_DATA BITS 0 AND 1 SWAPPED
set first [find_named BTerm {out_data[0]}]
set second [find_named BTerm {out_data[1]}]
set first_shape [pin_shape $first]
set second_shape [pin_shape $second]
place_shape $first $second_shape
place_shape $second $first_shape
puts "out_data\[0\] and out_data\[1\] swapped places"

save_database
