source [file join [file dirname [info script]] settings.tcl]
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]

# Boxes by kind, in database units, for the picture script.
set channel [open $::env(BUILD_DIR)/$::env(STAGE).boxes w]
proc emit {channel kind box} {
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts $channel "dbu [$block getDbUnitsPerMicron]"
emit $channel die [$block getDieArea]
emit $channel core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match SDFH* $name] || [string match DFF* $name]} {
    set kind flop
  } elseif {[string match BUF* $name] || [string match ICG* $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  emit $channel $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  emit $channel pin [$bterm getBBox]
}
close $channel
