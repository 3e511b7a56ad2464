source [file join [file dirname [info script]] database.tcl]

# SB GATE ENABLED WITH THE BI GATE
# Both sources then reach the merge gate together from reset on.
set bi [$block findInst u_switch.u_gate_bi.u_icg]
set sb [$block findInst u_switch.u_gate_sb.u_icg]
if {$bi eq "NULL" || $sb eq "NULL"} {
  error "no clock gates in u_switch"
}
set enable [[$bi findITerm ENA] getNet]
reconnect [$sb findITerm ENA] $enable
puts "[$sb getName] ENA now on [$enable getName]"

save_database
