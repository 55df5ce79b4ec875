include = ["signoff/vlsu_tile.limits.toml", "signoff/vlsu_tile.power.toml"]
design = "designs/vlsu_tile.json"

[files]
synth = "build/synth/vlsu_tile/synth.v"
def = "build/pnr/vlsu_tile/final.def"
gds = "build/pnr/vlsu_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vlsu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# port budgets of the tile, derived from the top's (Specification, Tile port budgets)
[[timing.port]]
name = ["bank_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.215]

[[timing.port]]
name = ["ins_valid", "ins_bank", "ins_addr"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["ins_ready"]
modes = ["func"]
output_ns = [0.0, 0.74]

[[timing.port]]
name = ["cnt_retired", "busy"]
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["bank_req_*"]
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["bank_cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

