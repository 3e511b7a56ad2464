# Edge trace of clk_core at SS: how much later each register clock pin sees
# the falling edge than the rising one, less half a period of the source.
# A register sees a low pulse shorter than the source's by this figure.
#
# ODB      database to read (a clock tree stage or later)
# MODE     func_bi or func_sb (default func_bi)
# SPEF     optional extracted wires; placed cells are estimated otherwise
# EDIT     optional Tcl file sourced after the database is read, to try a
#          change of cells in this session only
# CSV      optional file for one line per clock pin
# SDC      optional constraints (default constraints/MODE.sdc), whose source
#          clock period sets the half period
# MIN_LOW_PS  optional budget: the script fails on a shorter low pulse
# THREADS  timer threads (default 4)
source [file join [file dirname [info script]] .. flow settings.tcl]

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func_bi"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# SLOW CORNER, every flavour, so that swapped cells are timed too
set vt_names {LVT RVT SLVT}
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib [corner_libraries SS] {
  read_liberty $lib
}
read_liberty $macro_liberty
read_db $::env(ODB)

if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

# PARASITICS
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
set sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc $::env(SDC)
}
read_sdc $sdc

# The switch's gates are NAND2 cells, whose enable pin carries data arrivals
# onto the clock network. The trace wants the clock's own edges only.
set gate_cells [get_cells -quiet {u_switch.u_gate_bi_nand u_switch.u_gate_sb_nand}]
if {[llength $gate_cells] > 0} {
  set_disable_timing -from A -to Y $gate_cells
}
report_wns > /dev/null

set source_clock [expr {$mode eq "func_sb" ? "clk_sb" : "clk_bi"}]
set period [get_property [get_clocks $source_clock] period]
set half [expr {$period / 2.0}]
puts [format "edge_trace constraints %s, %s period %.1f ps" $sdc $source_clock $period]

# CLOCK PINS OF clk_core
set core [get_clocks clk_core]
set pins {}
foreach pin [all_registers -clock_pins -clock clk_core] {
  lappend pins $pin
}
if {[llength $pins] == 0} {
  error "no register clock pins on clk_core in $mode"
}

set rows {}
set worst -1e9
set worst_pin ""
set sum 0.0
set latest 0.0
set count 0
foreach pin $pins {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq "" || $rise eq "INF" || $fall eq "INF"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  # The falling edge of the source leaves half a period after the rising one.
  set late [expr {$fall - $rise - $half}]
  lappend rows [list [get_full_name $pin] $rise $fall $late]
  set sum [expr {$sum + $late}]
  incr count
  if {$late > $worst} {
    set worst $late
    set worst_pin [get_full_name $pin]
  }
  if {$rise > $latest} {
    set latest $rise
  }
}

if {[info exists ::env(CSV)] && $::env(CSV) ne ""} {
  set out [open $::env(CSV) w]
  puts $out "pin,rise_ps,fall_ps,fall_late_ps"
  foreach row $rows {
    puts $out [join $row ,]
  }
  close $out
}

# SWITCH CELLS on the way, for the record
foreach name {u_mux_bi.u_select/Y u_mux_sb.u_select/Y u_switch.u_gate_bi/Y u_switch.u_gate_sb/Y u_switch.u_merge/Y} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] ||
        abs($rise) > 1e6 || abs($fall) > 1e6} continue
    puts [format "edge %-28s rise %7.1f fall %7.1f late %6.1f" $name $rise $fall [expr {$fall - $rise - $half}]]
  }
}
puts [format "edge_trace mode %s pins %d worst %.1f ps at %s mean %.1f ps latest rise %.1f ps low pulse %.1f ps" \
  $mode $count $worst $worst_pin [expr {$sum / $count}] $latest [expr {$half - $worst}]]

# BUDGET, where one is given
if {[info exists ::env(MIN_LOW_PS)] && $half - $worst < $::env(MIN_LOW_PS)} {
  error [format "low pulse %.1f ps is below the budget of %s ps in %s" [expr {$half - $worst}] $::env(MIN_LOW_PS) $mode]
}
