[tasks]
gates
edges
pulse
hold
select
reach

[options]
multiclock on
gates: mode prove
edges: mode prove
pulse: mode bmc
hold: mode bmc
select: mode bmc
reach: mode prove
--pycode-begin--
import os
ci = os.environ.get("PROOF_CI") == "1"
depth = {"pulse": 200, "hold": 200, "select": 200}
if ci:
    depth = {"pulse": 120, "hold": 120, "select": 120}
for task, steps in depth.items():
    output("%s: depth %d" % (task, steps))
output("timeout %d" % (280 if ci else int(os.environ.get("PROOF_TIMEOUT", "7200"))))
--pycode-end--

[engines]
gates: abc pdr
edges: abc pdr
pulse: abc bmc3
hold: abc bmc3
select: abc bmc3
reach: abc pdr

[script]
gates: read -define CHECK_GATES
edges: read -define CHECK_EDGES
pulse: read -define CHECK_PULSE
hold: read -define CHECK_HOLD
select: read -define CHECK_SELECT
reach: read -define CHECK_REACH
read -define FRESH_STEPS=2 PULSE_STEPS=2 HALF_MAX=3
--pycode-begin--
import os, re
rtl = os.environ.get("PROOF_RTL", "../rtl")
if not re.search(r"\bcore_ready\b", open(os.path.join(rtl, "sinc_clock_switch.sv")).read()):
    output("read -define RELEASE_1_1")
if os.environ.get("PROOF_DEFINES"):
    output("read -define " + os.environ["PROOF_DEFINES"])
--pycode-end--
read_verilog -sv -formal cells.sv sinc_sync.sv sinc_sync_clear.sv sinc_reset_sync.sv switch_proof.sv
read_verilog -sv sinc_clock_switch.sv sinc_registers.sv
hierarchy -check -top switch_proof
proc
flatten

# Nets that the properties name
connect -set gate_bi u_switch.gate_bi
connect -set gate_sb u_switch.gate_sb
connect -set hold_bi u_switch.hold_bi
connect -set hold_sb u_switch.hold_sb
connect -set want_bi u_switch.want_bi
connect -set want_sb u_switch.want_sb
connect -set side_bi_rst_n u_switch.bi_rst_n
connect -set side_sb_rst_n u_switch.sb_rst_n
connect -set silent_bi_status u_registers.silent_bi_cfg
connect -set silent_sb_status u_registers.silent_sb_cfg
connect -set clock_status u_registers.clock_sb_cfg
connect -set switch_taken u_registers.taken[2]

# Short clk_core pulses
opt_clean
dffunmap
techmap -D PULSE_STEPS=2 -map runt_map.v c:$flatten*u_registers.* c:$flatten*u_core_reset.* c:$flatten*u_cfg_reset.* %u %u t:$dff t:$adff %u %i
opt_clean

[files]
--pycode-begin--
import os
rtl = os.environ.get("PROOF_RTL", "../rtl")
for name in ["cells.sv", "sinc_sync.sv", "sinc_sync_clear.sv", "sinc_reset_sync.sv", "switch_proof.sv", "runt_map.v"]:
    output(name)
for name in ["sinc_clock_switch.sv", "sinc_registers.sv"]:
    output(os.path.join(rtl, name))
--pycode-end--
