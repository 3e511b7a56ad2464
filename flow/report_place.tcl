source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] 6_check_setup.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
read_stage $stage

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
read_constraints $::env(SDC)
if {$::env(MODE) eq "scan_shift"} {
  release_test_controls
}
check_mode_constraints $build_dir/${stage}_$::env(MODE)_check_setup.rpt
estimate_parasitics -placement

# SETUP AT SS, HOLD AT FF
set report $build_dir/${stage}_$::env(MODE).rpt
report_checks -path_delay max -group_path_count 20 -scenes ss -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -scenes ff -digits 1 >> $report

proc worst_slack {delay scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set block [ord::get_db_block]
set instances 0
foreach inst [$block getInsts] {
  incr instances
}
set channel [open $report a]
puts $channel "SUMMARY $::env(MODE)"
puts $channel "setup_wns_ss_ps [sta::format_time [worst_slack max ss] 1]"
puts $channel "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $channel "hold_wns_ff_ps [sta::format_time [worst_slack min ff] 1]"
puts $channel "hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 1]"
puts $channel "instances $instances"
close $channel
report_design_area >> $report
