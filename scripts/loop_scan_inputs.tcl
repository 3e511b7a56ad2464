read_db $::env(ODB)
set block [ord::get_db_block]

# CHAINS TAKEN OUT
# Each SI goes back to its own flop's QN, as before stitching. With scan_en
# low the SI pins are unread, so the function stays the same.
set looped 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set qn_pin [$inst findITerm QN]
  set qn [$qn_pin getNet]
  if {$qn eq "NULL"} {
    set qn [odb::dbNet_create $block "[$inst getName]_qn"]
    $qn_pin connect $qn
  }
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $qn
  incr looped
}
if {$looped == 0} {
  error "no scan flop in $::env(ODB)"
}
puts "SI looped to QN on $looped flops"
write_db $::env(OUT)
