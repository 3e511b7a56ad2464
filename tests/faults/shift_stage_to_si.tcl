source [file join [file dirname [info script]] database.tcl]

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
set output [[[find_named Inst $stage] findITerm QN] getNet]
reconnect [[find_named Inst $head] findITerm SI] $output
puts "SI of $head now from $stage"

save_database
