source [file join [file dirname [info script]] database.tcl]

# CHAIN 0 FROM THE LIST
set flops {}
set inside 0
set source [open $::env(CHAINS)]
while {[gets $source line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> index]} {
    set inside [expr {$index == 0}]
  } elseif {[regexp {^off } $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend flops $name
  }
}
close $source

# SI PINS OF THE FIFTH AND NINTH FLOPS SWAPPED
set pins {}
foreach name [list [lindex $flops 4] [lindex $flops 8]] {
  lappend pins [[find_named Inst $name] findITerm SI]
}
lassign $pins first second
set first_net [$first getNet]
set second_net [$second getNet]
reconnect $first $second_net
reconnect $second $first_net
puts "SI of [[$first getInst] getName] and [[$second getInst] getName] swapped"

save_database
