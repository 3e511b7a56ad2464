set odb $::env(ODB)
read_db $odb
set block [ord::get_db_block]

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
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  lappend pins [$inst findITerm SI]
}
lassign $pins first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "SI of [[$first getInst] getName] and [[$second getInst] getName] swapped"

write_db $odb.new
file rename -force $odb.new $odb
