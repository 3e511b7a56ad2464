yosys -import
source [file join [file dirname [info script]] .. .. flow settings.tcl]

set build_dir $::env(BUILD_DIR)
set top $::env(TOP)
set rtl_files $::env(RTL_FILES)

# CELL AND MACRO INTERFACES
foreach lib [corner_libraries SS] {
  read_liberty -lib $lib
}
read_liberty -lib $macro_liberty

# ELABORATION
# The SRAM wrapper stays a black box, so the record and kernel arrays never
# reach the netlist. Hierarchy is kept until the synchronizer outputs are marked.
read_slang --keep-hierarchy --top $top --blackboxed-module sinc_sram {*}$rtl_files
hierarchy -check -top $top
yosys proc
setattr -set reset_sync_output 1 {sinc_reset_sync$*/w:rst_n_sync}
flatten
opt_clean

# FLOP ARRAYS
memory_collect
memory_map
opt_clean

# FUNCTIONAL MODE
# With test_mode free, every reset pin would reach the logic behind its
# synchronizer through the bypass. scan_en low leaves each clock gate to its
# functional enable.
yosys cd $top
foreach port {test_mode scan_en} {
  if {[string trim [tee -q -s result.string select -list w:$port]] ne ""} {
    connect -set $port 1'b0
  }
}
yosys cd

# Flops keep their cells and names through every tie below, and no enable or
# synchronous reset is folded into them, so each tie sees its D logic whole.
setattr -set keep 1 {t:$*dff*} {t:$*dlatch*}
opt -noff -mux_undef -mux_bool -fine
write_json $build_dir/base.json
design -save base

# ONE NETLIST PER RESET OUTPUT
set outputs [tee -q -s result.string select -list w:* a:reset_sync_output %i]
set listing [open $build_dir/tied.list w]
set index 0
foreach output [split [string trim $outputs] "\n"] {
  if {$output eq ""} continue
  set net [join [lrange [split $output /] 1 end] /]
  design -load base
  yosys cd $top
  connect -set $net 1'b0
  yosys cd
  opt -noff -mux_undef -mux_bool -fine
  write_json $build_dir/tied_$index.json
  puts $listing "tied_$index.json $net"
  incr index
}
close $listing
