source [file join [file dirname [info script]] database.tcl]

# IN_CLK BUFFER
set port [$block findBTerm in_clk]
set buffer ""
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq ""} {
  error "in_clk has no driver"
}

# INPUT MOVED TO THE SWITCH OUTPUT
# The forwarded edge then leaves ahead of the whole clk_core tree.
set merge [$block findInst u_switch.u_merge]
if {$merge eq "NULL"} {
  error "no merge gate u_switch.u_merge"
}
set root [[$merge findITerm Y] getNet]
reconnect [$buffer findITerm A] $root
puts "[$buffer getName] now fed from [$root getName]"

save_database
