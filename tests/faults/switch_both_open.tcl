source [file join [file dirname [info script]] database.tcl]

# SB GATE ENABLED WITH THE BI GATE
# Both sources then reach the merge gate together from reset on.
set bi [$block findInst u_switch.u_gate_bi_nand]
set sb [$block findInst u_switch.u_gate_sb_nand]
if {$bi eq "NULL" || $sb eq "NULL"} {
  error "no clock gates in u_switch"
}
set enable [[$bi findITerm A] getNet]
reconnect [$sb findITerm A] $enable
puts "[$sb getName] A now on [$enable getName]"

save_database
