set odb $::env(ODB)
read_db $odb
set block [ord::get_db_block]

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
set input [$buffer findITerm A]
$input disconnect
$input connect $root
puts "[$buffer getName] now fed from [$root getName]"

write_db $odb.new
file rename -force $odb.new $odb
