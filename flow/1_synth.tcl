yosys -import
source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(BUILD_DIR)
set taps $::env(TAPS)
set rtl_files $::env(RTL_FILES)
set period_ps $::env(SYNTH_PERIOD_PS)

# LIBRARIES
# Mapping stays in LVT and RVT, and repair brings in SLVT where a grade allows it.
set vt_names {LVT RVT}
set ss_libraries [corner_libraries SS]
foreach lib $ss_libraries {
  read_liberty -lib $lib
}
read_liberty -lib $macro_liberty

# ELABORATION
read_slang --top $top -G TAPS=$taps {*}$rtl_files
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Every register of the RTL is kept. Merged copies (the position and output
# pipelines) and the lanes' sign bits simplified across merged registers
# left the final netlist unmatched against the RTL register by register.
synth -top $top -flatten -noabc -run :coarse
yosys proc
flatten
setattr -set keep 1 {t:$*dff*}
synth -top $top -flatten -noabc -run coarse:fine
synth -top $top -flatten -noabc -run fine:check
opt_clean -purge

# CLOCK GATES
yosys cd $top
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -min_net_size 8
# Yosys leaves the test enable open, so every inferred gate is tied to scan_en here.
foreach gate [split [string trim [tee -q -s result.string select -list t:$clock_gate_cell]] "\n"] {
  if {$gate eq ""} continue
  connect -port [lindex [split $gate /] 1] SE scan_en
}
yosys cd

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*

# MAPPING
set dff_args {}
foreach cell $dont_use_cells {
  lappend dff_args -dont_use $cell
}
dfflibmap -liberty [lsearch -inline $ss_libraries *SEQ_LVT*] {*}$dff_args
opt

set abc_args {}
foreach lib $ss_libraries {
  if {[string match *SEQ* $lib]} continue
  lappend abc_args -liberty $lib
}
foreach cell $dont_use_cells {
  lappend abc_args -dont_use $cell
}
abc -D $period_ps {*}$abc_args
opt_clean -purge

# TIES AND BUFFERS
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y
splitnets
opt_clean -purge
check -assert

# OUTPUTS
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
set stat_args [list -liberty $macro_liberty]
foreach lib $ss_libraries {
  lappend stat_args -liberty $lib
}
tee -q -o $build_dir/1_synth_cells.rpt stat {*}$stat_args
