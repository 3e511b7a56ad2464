source [file join [file dirname [info script]] database.tcl]
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]

# EVERY THIRD LOGIC CELL TO SLVT
# This is what an unbounded repair would leave, well past the 28% limit.
set logic 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} continue
  if {[incr logic] % 3 != 0} continue
  set slvt [$db findMaster ${base}_ASAP7_75t_SL]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
puts "$swapped of $logic logic cells swapped to SLVT"

save_database
