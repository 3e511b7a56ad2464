# SPEED GRADE G133
# The free ingest inputs are bounded by one 750 ps period, as every asynchronous path of the grade is.
set ingest_bound 750
source [file dirname [file dirname [file normalize [info script]]]]/scan_shift.sdc
