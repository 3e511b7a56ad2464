source [file join $::env(FLOW_DIR) 6_open.tcl]
read_db $::env(ODB)

# CONSTRAINTS AS SIGN-OFF READS THEM
# The tree is taken as built, so the port budgets get their reference pins,
# and scan_en and test_mode stay held in scan_shift, as for the hand-off SDC.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set ::hold_test_controls 1
read_constraints $::env(SDC)

set written $::env(OUT)
file delete $written
write_sdc -no_timestamp $written
if {![file exists $written] || [file size $written] == 0} {
  error "$written was not written"
}

# CLOCK PERIODS
# A generated clock's period is not in the written file, so the timer's
# figure for every clock goes beside it.
set channel [open $written.periods w]
foreach clock [all_clocks] {
  puts $channel "[get_full_name $clock] [get_property $clock period]"
}
close $channel
puts "wrote $written"
