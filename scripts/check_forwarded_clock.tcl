source [file join [file dirname [info script]] .. flow settings.tcl]
# Every flavour is read, so that cells that repair swapped to SLVT are timed too.
set vt_names {LVT RVT SLVT}

set mode $::env(MODE)
set limit_ps [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 30.0}]

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib [corner_libraries SS] {
  read_liberty $lib
}
read_liberty $macro_liberty
read_db $::env(ODB)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
set sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc $::env(SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# FORWARDED CLOCK BUFFER
# in_clk must leave through a buffer of its own, fed from the core tree,
# with no register on its net.
set block [ord::get_db_block]
set port [$block findBTerm in_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "FAIL no net on in_clk"
  exit 1
}
set net [$port getNet]
set drivers {}
set loads 0
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend drivers $iterm
  } else {
    incr loads
  }
}
if {[llength $drivers] != 1 || $loads != 0 || [llength [$net getBTerms]] != 1} {
  puts "FAIL in_clk's net [$net getName] has [llength $drivers] drivers, $loads cell loads and [llength [$net getBTerms]] ports"
  exit 1
}
set buffer [[lindex $drivers 0] getInst]
if {![string match BUF* [[$buffer getMaster] getName]]} {
  puts "FAIL in_clk is driven by [$buffer getName] ([[$buffer getMaster] getName]), not a buffer"
  exit 1
}
set clocks [lsort [lmap clock [get_property [get_pins [$buffer getName]/A] clocks] {get_full_name $clock}]]
if {$clocks ne {clk_core}} {
  puts "FAIL in_clk's buffer [$buffer getName] is clocked by {$clocks}, not clk_core"
  exit 1
}

# ARRIVAL AGAINST THE REGISTERS
# The ingest inputs count from the mean clk_core arrival at the registers,
# so the forwarded edge must leave close to it.
set times {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_full_name $clock}] clk_core] < 0} continue
  lappend times [get_property $pin arrival_max_rise]
}
if {[llength $times] == 0} {
  puts "FAIL no register clocked by clk_core"
  exit 1
}
set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
set edge [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
set offset [expr {$edge - $mean}]
set summary [format "in_clk leaves %+.1f ps from the mean clk_core register arrival (%.1f ps, %d registers) at SS, limit %.0f ps" \
  $offset $mean [llength $times] $limit_ps]
if {abs($offset) > $limit_ps} {
  puts "FORWARDED CLOCK FAIL $mode: $summary"
  exit 1
}
puts "FORWARDED CLOCK PASS $mode: $summary"
