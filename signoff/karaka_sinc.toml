include = "signoff/karaka_sinc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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

# The tester drives and strobes the functional pins on scan_clk in scan_shift.
[[timing.port]]
name = "in_*"
modes = ["scan_shift"]
input_pct = [0, 40]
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
