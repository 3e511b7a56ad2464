source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(MODE)
set expected [expr {[info exists ::env(EXPECTED)] ? $::env(EXPECTED) : "clk_core"}]

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib [corner_libraries SS] {
  read_liberty $lib
}
read_liberty $macro_liberty
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
set_propagated_clock [all_clocks]

# REGISTERS ON THE FORWARDED CLOCK'S NET
# in_clk leaves from a leaf net of the core tree, which also clocks some
# registers. Each of them must be clocked by the core clock and by nothing
# else, so that their paths are timed as core paths.
set block [ord::get_db_block]
set port [$block findBTerm in_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "FAIL no net on in_clk"
  exit 1
}
set net [$port getNet]
set failures 0
set registers 0
foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
  if {[get_property $pin direction] ne "input"} continue
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  incr registers
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
  if {$clocks ne [list $expected]} {
    puts "FAIL [get_full_name $pin] is clocked by {$clocks}, not $expected"
    incr failures
  }
}
if {$registers == 0} {
  puts "FAIL no register on the net [$net getName] of in_clk"
  exit 1
}
if {$failures > 0} {
  puts "FORWARDED CLOCK FAIL $mode: $failures of $registers registers"
  exit 1
}
puts "FORWARDED CLOCK PASS $mode: $registers registers on [$net getName] clocked by $expected"
