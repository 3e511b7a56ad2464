source [file join [file dirname [info script]] open.tcl]
read_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The kit gives M8 and M9 no resistance, and the grid checks need one.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CORE GRID
# Rails on M1 and M2 rise through narrow M5 stripes to M8 straps, and those
# to the M9 straps that carry the block pins. A stack stands only where a
# rail crosses an M5 stripe of its net, so the stacks take about one M3 track
# in twelve. The first grid stacked every rail straight to M9 under 1 um
# straps at 5.4 um, which took over a third of M3, M5 and M7 in columns, and
# detailed routing ended its first pass with 19,305 violations, mostly M3
# shorts and M2 end-of-line faults.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
  -pitch $m5_pitch -offset [expr {$m5_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_width \
  -pitch $m8_pitch -offset [expr {$m8_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# M5 straps cross the SRAM supply stripes on M4, and M8 straps join them to M9.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [concat $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -spacing $sram_strap_width \
  -pitch $sram_strap_pitch -offset 1.0
add_pdn_stripe -grid sram -layer M8 -width $m8_width -spacing $m8_width \
  -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supplies

write_stage 3_pdn
