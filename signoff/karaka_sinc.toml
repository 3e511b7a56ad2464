include = "signoff/karaka_sinc.limits.toml"
design = "design.json"
patience = 4

# The build folder and the final stage's name, so that a check can be tried on
# another build or an earlier database (-D final=5_place).
[vars]
flow = "build/flow"
final = "6_final"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$final.odb"
gds = "$flow/$final.gds"

[[mode]]
name = "func_bi"
sdc = ["constraints/func_bi.sdc"]

[[mode]]
name = "func_sb"
sdc = ["constraints/func_sb.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the scan ports and ties scan_out low"

# The tester drives and strobes the functional pins on scan_clk in scan_shift,
# except the ingest inputs, which are left free there.
[[timing.port]]
name = "in_ready"
modes = ["scan_shift"]
output_pct = [0, 40]

[[timing.port]]
name = "out_*"
modes = ["scan_shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "reg_*"
modes = ["scan_shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "rst_*"
modes = ["scan_shift"]
input_pct = [0, 40]

# In the functional modes the chains hold still, and the scan ports are timed
# at the core clock's mean arrival with a small outside delay.
[[timing.port]]
name = "scan_in*"
modes = ["func_bi", "func_sb"]
input_pct = [0, 5]

[[timing.port]]
name = "scan_out*"
modes = ["func_bi", "func_sb"]
output_pct = [0, 5]

# FROZEN SLOT
# The block is implemented anew in release 1.1's slot. The start is the die,
# rows, tracks and pins of release 1.1's final database, written by
# scripts/slot_def.tcl (make slot-def) and held to its sum in
# floorplan/karaka_sinc_slot.def.sha256, so that a clean clone needs no
# released build.
[frozen]
start = "floorplan/karaka_sinc_slot.def"
keep = ["pins", "pin_order", "outline"]
reason = "the block drops into release 1.1's slot, which has release 1.0's die, pin shapes and south-edge pin order"

# EXTRA BENCHES
# scan_en as the test enable of the position clock gate, in test mode. The
# bench runs clk_ras at the period of clk_bi, as the grade's bench top does.
[[extra_bench]]
top = "karaka_sinc_scan_enable_tb"
files = ["tb/karaka_sinc_scan_enable_tb.sv"]
plusargs = ["+test=position_shift"]

# Each reset alone, the first STATUS and DROPPED reads after a short core
# reset, the groups lost in a rasterizer reset, commands written just after a
# core reset and the way out of a switch to a stopped source, judged at the
# ports at any TAPS.
[[extra_bench]]
top = "karaka_sinc_tb"
files = ["tb/karaka_sinc_tb.sv"]
plusargs = ["+test=stopped_way_out", "+test=status_after_pulse", "+test=ras_reset_order", "+test=core_reset_out_valid", "+test=command_after_core_reset", "+test=dropped_after_pulse", "+test=ras_reset_taken"]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["silent_bi", "silent_sb"]
to = ["u_switch.u_reset_bi.stage", "u_switch.u_reset_sb.stage", "u_switch.gate_bi", "active_sb"]
reason = "the clock switch's hold of a stopped source: an asynchronous clear that one side raises only after 15 of its cycles with no edge of the other source seen by its watch and 18 cycles of want, so no edge of the held flops comes near it except in the restart window of doc/plan.rst (Stopped sources); it clears the held side's gate flop directly and the rest of the side through its reset synchronizer, and is released while the gate flop's input is low"

[[crossing]]
scheme = "synchroniser"
from = ["active_sb", "core_rate", "silent_bi", "silent_sb", "u_output.taken_gray", "u_output.u_write_pointer_sync.d", "u_output.flush", "u_output.flush_ack", "u_registers.command_toggle", "u_registers.snapshot_ack", "u_registers.snapshot_request", "u_switch.tok_bi", "u_switch.tok_sb", "u_switch.gate_bi", "u_switch.u_watch_bi.u_sync_0.d", "u_switch.u_watch_bi.u_sync_1.d", "u_switch.u_watch_bi.u_sync_2.d", "u_switch.u_watch_bi.u_sync_3.d", "u_switch.u_watch_sb.u_sync_0.d", "u_switch.u_watch_sb.u_sync_1.d", "u_switch.u_watch_sb.u_sync_2.d", "u_switch.u_watch_sb.u_sync_3.d"]
gated_by = ["u_switch.bi_rst_n", "u_switch.sb_rst_n", "silent_bi", "silent_sb"]
reason = "single-bit levels and toggles, and the Gray-coded FIFO pointers, each through a two-flop sinc_sync; in the clock switch through a sinc_sync_clear that the side's reset synchronizer clears, and the token toggles' also under the side's own hold"

[[crossing]]
scheme = "other"
from = ["u_switch.u_watch_bi.clear", "u_switch.u_watch_sb.clear"]
to = ["u_switch.u_watch_bi.u_sync_0.d", "u_switch.u_watch_bi.u_sync_1.d", "u_switch.u_watch_bi.u_sync_2.d", "u_switch.u_watch_bi.u_sync_3.d", "u_switch.u_watch_sb.u_sync_0.d", "u_switch.u_watch_sb.u_sync_1.d", "u_switch.u_watch_sb.u_sync_2.d", "u_switch.u_watch_sb.u_sync_3.d"]
reason = "the stop watch's slot flops record edges of the watched source and are cleared straight from the watching side's one-hot slot ring; a slot is cleared only in the fourth cycle after it recorded, after its synchronizer has sampled it twice, and the clear is released on the edge that starts its recording cycle, so a metastable release can only lose an edge that the slot before it also records (doc/plan.rst, Stopped sources)"

[[crossing]]
scheme = "other"
from = ["u_switch.suspect_bi", "u_switch.suspect_sb"]
to = ["u_switch.u_suspect_bi.stage", "u_switch.suspected_bi", "u_switch.u_suspect_sb.stage", "u_switch.suspected_sb", "u_registers.u_settle_reset.stage"]
reason = "a side that suspects a stopped source presets the other side's two-flop suspect synchronizer asynchronously, which also samples the level, and restarts the select register's settle cycles through a reset synchronizer in clk_core; both assert with the receiving clock stopped and release through two flops of the receiving clock (doc/plan.rst, Stopped sources)"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "rate_cfg"]
to = ["u_switch.u_core_run_bi.stage", "u_switch.u_core_run_sb.stage", "u_registers.u_core_sync.stage"]
gated_by = ["u_switch.bi_rst_n", "u_switch.sb_rst_n"]
reason = "core_ready into each source clock of the clock switch through a sinc_sync_clear, and CTRL.RATE into clk_core for the select register through a sinc_sync, both single-bit levels"

[[crossing]]
scheme = "synchroniser"
from = ["rate_cfg"]
to = ["u_switch.u_rate_bi.stage", "u_switch.u_rate_sb.stage"]
gated_by = ["u_switch.bi_rst_n", "u_switch.sb_rst_n"]
reason = "CTRL.RATE, a level, into each source clock of the clock switch"

[[crossing]]
scheme = "qualified"
from = ["rate_cfg"]
to = ["core_rate"]
reason = "CTRL.RATE is held while a SWITCH is in flight (writes are refused while BUSY) and loaded when the synchronized command toggle is taken"

[[crossing]]
scheme = "qualified"
from = ["u_registers.factor", "u_registers.start_sample", "u_registers.start_numerator", "u_registers.segments", "u_registers.points", "u_registers.trig_sample", "u_registers.trig_enable", "u_registers.ctrl_kset", "u_registers.kernel_word", "u_registers.kernel_target", "u_registers.kernel_lanes"]
reason = "configuration and kernel data are held in clk_cfg while a command is in flight (writes are refused while BUSY) and loaded in clk_core when the synchronized command toggle is taken"

[[crossing]]
scheme = "qualified"
from = ["u_registers.snapshot_running", "u_registers.snapshot_done", "u_registers.snapshot_rejected", "u_registers.snapshot_framing", "u_registers.snapshot_dropped", "u_registers.snapshot_copies", "u_registers.snapshot_banks"]
reason = "the status snapshot is held by the core until its request toggle is acknowledged, and clk_cfg takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_output.fifo_entry"]
reason = "FIFO words are written in clk_core and read in clk_ras only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage", "u_switch.u_reset_bi.stage", "u_switch.u_reset_sb.stage", "u_registers.u_settle_reset.stage"]
reason = "the core reset pin, released through its own synchronizers in clk_core (the core and the select register's settle cycles) and in each source clock of the switch"

[[crossing]]
scheme = "reset"
from = ["rst_ras_n"]
to = ["u_ras_reset.stage"]
reason = "the rasterizer reset pin, released through its synchronizer in clk_ras"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset.stage"]
reason = "the register reset pin, released through its synchronizer in clk_cfg"

[[crossing]]
scheme = "reset"
from = ["u_cfg_reset.stage[1]", "u_core_reset.stage[1]"]
reason = "a domain's synchronized reset, asserted asynchronously and released through a synchronizer in each domain that must follow it (the FIFO's read side, the command receivers, the status fields); the rasterizer reset reaches the write side only as a flush request"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits are ignored"

# FAULTS IN THE OWN CHECKS
# Each damages a copy of the final database, a view or the RTL, and runs the
# check as make signoff does. The switch simulation runs at FF only, to keep
# the run short.
[[fault]]
name = "scan_shift_gate_closed"
build = "env ODB=$flow/$final.odb openroad -no_init -exit tests/faults/scan_gate_closed.tcl"
command = "env THREADS=1 scripts/scan_shift_sim.sh $flow/$final.odb $flow/scan_chains.txt"
says = "SCAN SHIFT FAIL"
needs = ["$flow/$final.odb", "$flow/scan_chains.txt"]
release = true

[[fault]]
name = "scan_chain_swapped_inputs"
build = "env ODB=$flow/$final.odb CHAINS=$flow/scan_chains.txt openroad -no_init -exit tests/faults/scan_chain_swap.tcl"
command = "env ODB=$flow/$final.odb CHAINS=$flow/scan_chains.txt openroad -no_init -exit scripts/check_scan_chains.tcl"
says = "SCAN CHAINS FAIL"
needs = ["$flow/$final.odb", "$flow/scan_chains.txt"]
release = true

[[fault]]
name = "fourstate_rtl_ack_reset"
patch = "tests/faults/fourstate_ack_reset.patch"
command = "scripts/fourstate/run.sh"
says = "FOURSTATE FAIL sequence"
release = true

[[fault]]
name = "fourstate_final_open_ack"
build = "env ODB=$flow/$final.odb openroad -no_init -exit tests/faults/fourstate_open_ack.tcl"
command = "scripts/fourstate/run.sh $flow/$final.odb"
says = "FOURSTATE FAIL sequence"
needs = ["$flow/$final.odb"]
release = true

[[fault]]
name = "clock_tree_weak_leaf"
build = "env ODB=$flow/$final.odb openroad -no_init -exit tests/faults/clock_tree_weak_leaf.tcl"
command = "env MODE=func_bi ODB=$flow/$final.odb openroad -no_init -exit scripts/check_clock_tree.tcl"
says = "CLOCK TREE FAIL func_bi"
needs = ["$flow/$final.odb"]
release = true

[[fault]]
name = "forwarded_clock_from_root"
build = "env ODB=$flow/$final.odb openroad -no_init -exit tests/faults/forwarded_clock_root.tcl"
command = "env MODE=func_bi ODB=$flow/$final.odb SPEF=$flow/6_final_func_bi_ss.spef openroad -no_init -exit scripts/check_forwarded_clock.tcl"
says = "FORWARDED CLOCK FAIL func_bi"
needs = ["$flow/$final.odb", "$flow/6_final_func_bi_ss.spef"]
release = true

[[fault]]
name = "vt_share_slvt"
build = "env ODB=$flow/$final.odb openroad -no_init -exit tests/faults/vt_share_slvt.tcl"
command = "env ODB=$flow/$final.odb openroad -no_init -exit scripts/check_vt_share.tcl"
says = "VT SHARE FAIL"
needs = ["$flow/$final.odb"]
release = true

[[fault]]
name = "floorplan_pins_swapped"
build = "env ODB=$flow/$final.odb openroad -no_init -exit tests/faults/floorplan_pin_swap.tcl"
command = "env SETTINGS=flow/settings.tcl ODB=$flow/$final.odb openroad -no_init -exit scripts/check_floorplan.tcl"
says = "FLOORPLAN CHECK FAILED"
needs = ["$flow/$final.odb"]
release = true

[[fault]]
name = "shift_exception_stage_on_chain"
build = "env ODB=$flow/$final.odb CHAINS=$flow/scan_chains.txt openroad -no_init -exit tests/faults/shift_stage_to_si.tcl"
command = "env ODB=$flow/$final.odb CHAINS=$flow/scan_chains.txt openroad -no_init -exit scripts/check_shift_exceptions.tcl"
says = "SHIFT EXCEPTIONS FAIL"
needs = ["$flow/$final.odb", "$flow/scan_chains.txt"]
release = true

# The routed switch simulation at FF took about 35 minutes beside other
# runs on release 1.4, and the clean run of both release runs of that
# release timed out at the 1,200 s once given here, so the fault's run has
# the simulation's own limit of 3,600 s.
[[fault]]
name = "switch_gates_open_together"
build = "env ODB=$flow/$final.odb openroad -no_init -exit tests/faults/switch_both_open.tcl"
command = "env THREADS=1 SIM_TIMEOUT=3600 scripts/switch_sim/run.sh $flow/$final.odb ff"
says = "SWITCH_SIM FAIL"
needs = ["$flow/$final.odb"]
release = true

[[fault]]
name = "views_lef_pin_missing"
build = "sed -i '/^  PIN reg_ack$/,/^  END reg_ack$/d' $flow/views/karaka_sinc.lef"
command = "make check-views BUILD=$flow"
says = "FAIL lef: no pin for port reg_ack"
needs = ["$flow/views/karaka_sinc.gds", "$flow/views/karaka_sinc.lef", "$flow/views/karaka_sinc.v", "$flow/views/karaka_sinc_physical.v", "$flow/views/karaka_sinc.spef"]
release = true
