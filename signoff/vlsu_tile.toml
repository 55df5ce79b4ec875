include = "signoff/vlsu_tile.limits.toml"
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
