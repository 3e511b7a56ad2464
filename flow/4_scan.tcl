source [file join [file dirname [info script]] open.tcl]
read_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# SCAN FLOPS
# Each SI takes its own flop's QN until the chains are stitched, so that no
# tie net spans the block.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} continue
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    lappend kept "[$inst getName] $master"
    continue
  }
  # The scan flop has more pins than the plain one, so odb cannot swap the
  # master in place. The flop is rebuilt under its own name instead.
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  dict set nets SI [dict get $nets QN]
  dict set nets SE $scan_enable
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}
global_connect
check_supplies

set report [open $build_dir/4_scan.rpt w]
puts $report "scan flops   $swapped"
puts $report "left out     [llength $kept]"
foreach line [lsort $kept] {
  puts $report "  $line"
}
close $report

write_stage 4_scan
