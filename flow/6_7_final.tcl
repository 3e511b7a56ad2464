source [file join [file dirname [info script]] open.tcl]
set final [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "6_final"}]
read_stage [expr {[info exists ::env(FROM_STAGE)] ? $::env(FROM_STAGE) : "6_6_eco"}]

# FILL
# Fillers only, in every flavour of the design. The decap cells carry M1
# shapes, and placed after routing they can break spacing to its wires.
set fill_cells {}
set fill_flavours {L R}
if {"SLVT" in $vt_names} {
  lappend fill_flavours SL
}
foreach vt $fill_flavours {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose

# HAND-OFF VIEWS
# The netlist leaves out the cells that have no function.
write_db $build_dir/$final.odb
write_def $build_dir/$final.def
set physical {}
foreach cell [concat $fill_cells $tap_cell] {
  lappend physical $cell
}
write_verilog -remove_cells $physical $build_dir/$final.v
