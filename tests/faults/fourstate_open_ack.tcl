source [file join [file dirname [info script]] database.tcl]

# ACKNOWLEDGE FLOP WITH AN OPEN D PIN
set target ""
foreach inst [$block getInsts] {
  if {[regexp {^u_registers\.ack_held\$} [$inst getName]]} {
    set target $inst
  }
}
if {$target eq ""} {
  error "no flop u_registers.ack_held"
}
[$target findITerm D] disconnect
puts "D of [$target getName] left open"

save_database
