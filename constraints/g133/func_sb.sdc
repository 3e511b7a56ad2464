# SPEED GRADE G133
# clk_bi and clk_ras run at 750 ps, and every asynchronous path is bounded by one such period.
set bi_period 750
set ras_period 750
set crossing_bound 750
set reset_bound 750
source [file dirname [file dirname [file normalize [info script]]]]/func_sb.sdc
