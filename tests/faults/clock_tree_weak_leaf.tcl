source [file join [file dirname [info script]] database.tcl]
set db [ord::get_db]

# CLK_CORE BUFFER WITH THE MOST REGISTER CLOCK PINS
# The switch's own flop buffers can be wider, but their clocks have no
# insertion limit, so only the clk_core tree is searched.
set target ""
set most 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  if {![string match clkbuf_*clk_core* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > $most} {
    set most $sinks
    set target $inst
  }
}
if {$target eq ""} {
  error "no buffer drives a register clock pin"
}

# WEAKEST BUFFER IN ITS PLACE
# A leaf left on the smallest buffer delays its registers far past the
# rest of the tree.
set weak [$db findMaster HB1xp67_ASAP7_75t_L]
set before [[$target getMaster] getName]
if {$weak eq "NULL" || ![$target swapMaster $weak]} {
  error "cannot swap [$target getName] to HB1xp67_ASAP7_75t_L"
}
puts "[$target getName] ($before, $most register clock pins) swapped to HB1xp67_ASAP7_75t_L"

save_database
