set odb $::env(ODB)
read_db $odb
set block [ord::get_db_block]

proc find_flop {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name"
}

# FIRST STAGE AND FIRST FLOP OF CHAIN 14
set stage ""
set head ""
set chain ""
set source [open $::env(CHAINS)]
while {[gets $source line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {$chain eq "14" && $head eq "" && [regexp {^\s+(\S+)$} $line -> name]} {
    set head $name
  }
  if {$stage eq "" && [regexp {^off (\S+\.stage\[0\]\$_DFF_PN0_) } $line -> name]} {
    set stage $name
  }
}
close $source
if {$stage eq "" || $head eq ""} {
  error "no synchronizer first stage or no chain 14 in $::env(CHAINS)"
}

# CHAIN STARTED FROM THE SYNCHRONIZER
# The stage's hold exception in scan_shift then covers a pin that shift reads.
set stage_inst [find_flop $stage]
set head_inst [find_flop $head]
set output [[$stage_inst findITerm QN] getNet]
set input [$head_inst findITerm SI]
$input disconnect
$input connect $output
puts "SI of $head now from $stage"

write_db $odb.new
file rename -force $odb.new $odb
