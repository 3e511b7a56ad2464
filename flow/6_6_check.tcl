source [file join [file dirname [info script]] 6_6_memory.tcl]
source [file join [file dirname [info script]] open.tcl]
read_stage $::env(CHECK_STAGE)

# The router's own rule check over the whole database, in a session of its
# own, since the router keeps its view of earlier runs within one session.
drt::check_drc -output_file $::env(CHECK_REPORT)
