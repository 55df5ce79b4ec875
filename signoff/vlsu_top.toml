include = "signoff/vlsu_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/vlsu_top/synth.v"
def = "build/pnr/vlsu_top/final.def"
gds = "build/pnr/vlsu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vlsu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu_top.shift.sdc"]

# the tile, hardened once and placed eight times
[[macro]]
name = "vlsu_tile"
lef = "build/pnr/vlsu_tile/vlsu_tile.lef"
gds = "build/pnr/vlsu_tile/final.gds"
lib = { slow = "build/pnr/vlsu_tile/vlsu_tile_slow.lib", typical = "build/pnr/vlsu_tile/vlsu_tile_typical.lib", fast = "build/pnr/vlsu_tile/vlsu_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
