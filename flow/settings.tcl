# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set top karaka_sinc

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lef $platform_dir/lef/fakeram_256x128.lef
set macro_master fakeram_256x128

# LIBERTY BY CORNER
# LVT is named first, so flops, ties, taps and clock cells come from it. A
# speed grade adds SLVT (VT_NAMES) for timing repair, which swaps it in on
# failing paths only.
set vt_names {LVT RVT}
if {[info exists ::env(VT_NAMES)]} {
  set vt_names $::env(VT_NAMES)
}
if {"SLVT" in $vt_names} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
proc corner_libraries {corner} {
  global lib_dir vt_names
  set files {}
  foreach vt $vt_names {
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
set macro_liberty $lib_dir/fakeram_256x128.lib

# CELLS
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDF* ICGx*DC_ASAP7* DHL* DLL*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set clock_gate_cell ICGx1_ASAP7_75t_L
set site asap7sc7p5t

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# SCAN
# The clock switch, the reset synchronizers and core_ready stay out of the
# chains, since they need an asynchronous clear, and so does the first stage
# of every synchronizer (the register named stage in sinc_sync). Three switch
# flops take the names of the nets they drive at the top.
set scan_exclude {{^u_switch\.} {\.stage(\\\[[0-9]+\\\])?\$} {^core_ready\$} {^(active_sb|silent_bi|silent_sb)\$}}

# FLOORPLAN
set utilization 0.53
set tree_and_repair 0.15
set aspect 1.6
set core_size {235.008 146.880} ;# frozen with the RTL at 53%, doc/plan.rst
set core_margin 2.16       ;# die edge to core, a multiple of rows and sites
set height_step 2.16       ;# 8 rows, and a multiple of the M4 pitch for the SRAM pins
set channel_width 8.1      ;# SRAM pin channel, 150 sites
set macro_halo {0.54 1.08}
set channel_density 70     ;# most of a pin channel that placement may fill, percent
set tap_distance 25

# POWER GRID
set m9_width 1.0
set m9_pitch 5.4          ;# every SRAM channel sees a strap of each net
set m5_width 0.12
set m5_pitch 4.32         ;# a stripe of each net every 4.32 um
set m8_width 0.544         ;# the M6 pads of the M5 to M8 stacks take this height, and M6 may be 0.64 um tall
set m8_pitch 10.8         ;# feeds the M5 stripes; 21.6 left 19 mV of drop below the SRAM row
set sram_strap_width 0.216
set sram_strap_pitch 4.32

# PLACEMENT
set place_density 0.55
