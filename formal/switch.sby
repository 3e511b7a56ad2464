[tasks]
gates
edges
pulse
hold
silent
select
watch
reach
cover_hold cover shallow
cover_restart cover shallow
cover_switch cover shallow
cover_reset cover shallow
cover_select cover shallow
cover_test cover shallow
cover_calm cover
cover_late cover

[options]
multiclock on
cover: expect fail
--pycode-begin--
import os
ci = os.environ.get("PROOF_CI") == "1"
# Engine, depth in global steps and time limit per task
unbounded = ["edges", "silent", "watch", "reach"] + ([] if ci else ["gates"])
depth = {"pulse": 106, "hold": 104, "select": 92, "shallow": 160, "cover_calm": 220, "cover_late": 200}
if ci:
    depth.update({"gates": 96, "pulse": 96, "hold": 96, "select": 84})
if os.environ.get("PROOF_DEPTH"):
    depth = {task: int(os.environ["PROOF_DEPTH"]) for task in depth}
# k-induction lengths, which must span the handover and the switch after it
depth.update({"watch": 60, "reach": 80})
for task in ["gates", "edges", "pulse", "hold", "silent", "select", "watch", "reach", "cover"]:
    output("%s: mode %s" % (task, "prove" if task in unbounded else "bmc"))
for task, steps in depth.items():
    if task not in unbounded or task in ["watch", "reach"]:
        output("%s: depth %d" % (task, steps))
# reach's induction and select's 84 steps take about ten minutes each in
# proof-ci since the registers gate commands around a core reset
output("timeout %d" % (1800 if ci else int(os.environ.get("PROOF_TIMEOUT", "3600"))))
--pycode-end--

[engines]
--pycode-begin--
import os
ci = os.environ.get("PROOF_CI") == "1"
unbounded = ["edges", "silent"] + ([] if ci else ["gates"])
for task in ["gates", "edges", "pulse", "hold", "silent", "select", "cover"]:
    output("%s: abc %s" % (task, "pdr" if task in unbounded else "bmc3"))
output("watch: smtbmc yices")
output("reach: smtbmc yices")
--pycode-end--

[script]
gates: read -define CHECK_GATES
edges: read -define CHECK_EDGES
pulse: read -define CHECK_PULSE
hold: read -define CHECK_HOLD
silent: read -define CHECK_SILENT
select: read -define CHECK_SELECT
watch: read -define CHECK_WATCH REACH_FROM_RESET
reach: read -define CHECK_REACH ASSUME_WATCH REACH_FROM_RESET REACH_CYCLES=24
cover_hold: read -define COVER_HOLD
cover_restart: read -define COVER_RESTART
cover_switch: read -define COVER_SWITCH
cover_reset: read -define COVER_RESET_STOPPED
cover_select: read -define COVER_SELECT
cover_test: read -define COVER_TEST
cover_calm: read -define COVER_CALM ASSUME_WATCH REACH_FROM_RESET REACH_CYCLES=24
cover_late: read -define COVER_LATE ASSUME_WATCH REACH_FROM_RESET COVER_FIXED_CLOCKS REACH_CYCLES=15
read -define FRESH_STEPS=2 PULSE_STEPS=2 HALF_MAX=3
--pycode-begin--
import os, re
rtl = os.environ.get("PROOF_RTL", "../rtl")
if not re.search(r"\bcore_ready\b", open(os.path.join(rtl, "sinc_clock_switch.sv")).read()):
    output("read -define RELEASE_1_1")
if os.environ.get("PROOF_DEFINES"):
    output("read -define " + os.environ["PROOF_DEFINES"])
--pycode-end--
read_verilog -sv -formal cells.sv sinc_sync.sv sinc_sync_clear.sv sinc_sync_set.sv sinc_reset_sync.sv switch_proof.sv
read_verilog -sv sinc_edge_watch.sv sinc_clock_switch.sv sinc_registers.sv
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
connect -set quiet_bi u_switch.quiet_bi
connect -set quiet_sb u_switch.quiet_sb
connect -set core_run_bi u_switch.core_run_bi
connect -set core_run_sb u_switch.core_run_sb
connect -set handover_bi u_switch.handover_bi
connect -set handover_sb u_switch.handover_sb
connect -set select_bi u_switch.select_bi
connect -set select_sb u_switch.select_sb
--pycode-begin--
import os, re
rtl = os.environ.get("PROOF_RTL", "../rtl")
# Release 1.1 has an edge toggle in place of the watch, and no suspect
if not re.search(r"\bcore_ready\b", open(os.path.join(rtl, "sinc_clock_switch.sv")).read()):
    output("connect -set ring_bi 4'b0001")
    output("connect -set ring_sb 4'b0001")
    output("connect -set suspect_bi 1'b0")
    output("connect -set suspect_sb 1'b0")
else:
    output("connect -set ring_bi u_switch.u_watch_bi.slot")
    output("connect -set ring_sb u_switch.u_watch_sb.slot")
    output("connect -set suspect_bi u_switch.suspect_bi")
    output("connect -set suspect_sb u_switch.suspect_sb")
--pycode-end--

# Short clk_core pulses
opt_clean
dffunmap
techmap -D PULSE_STEPS=2 -map runt_map.v c:$flatten*u_registers.* c:$flatten*u_core_reset.* c:$flatten*u_cfg_reset.* %u %u t:$dff t:$adff %u %i
opt_clean

[files]
--pycode-begin--
import os
rtl = os.environ.get("PROOF_RTL", "../rtl")
for name in ["cells.sv", "sinc_sync.sv", "sinc_sync_clear.sv", "sinc_sync_set.sv", "sinc_reset_sync.sv", "switch_proof.sv", "runt_map.v"]:
    output(name)
for name in ["sinc_edge_watch.sv", "sinc_clock_switch.sv", "sinc_registers.sv"]:
    output(os.path.join(rtl, name))
--pycode-end--
