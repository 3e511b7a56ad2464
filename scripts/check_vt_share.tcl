set limit_percent [expr {[info exists ::env(VT_LIMIT)] ? $::env(VT_LIMIT) : 28.0}]

read_db $::env(ODB)
set block [ord::get_db_block]

# COUNT BY FLAVOUR
# Taps, fill and decaps carry no logic, so they stay out of both counts.
array set count {LVT 0 RVT 0 SLVT 0}
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
    lappend unknown $name
    continue
  }
  incr count([dict get {L LVT R RVT SL SLVT} $suffix])
}

set failures 0
if {[llength $unknown] > 0} {
  puts "FAIL [llength $unknown] cells without a threshold suffix, such as [lindex [lsort -unique $unknown] 0]"
  incr failures
}
set total [expr {$count(LVT) + $count(RVT) + $count(SLVT)}]
if {$total == 0} {
  puts "FAIL no standard cells counted in $::env(ODB)"
  exit 1
}

puts "database  $::env(ODB)"
puts "left out  $macros macros, $physical taps, fill and decaps"
foreach vt {LVT RVT SLVT} {
  puts [format "%-9s %7d  %5.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / $total}]]
}
puts [format "%-9s %7d" total $total]

set share [expr {100.0 * $count(SLVT) / $total}]
puts [format "slvt_share_percent %.2f" $share]
if {$share > $limit_percent} {
  puts [format "FAIL SLVT share %.2f%% is over %.1f%%" $share $limit_percent]
  incr failures
}

if {$failures > 0} {
  puts "VT SHARE FAIL"
  exit 1
}
puts "VT SHARE PASS"
