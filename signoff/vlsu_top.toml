include = ["signoff/vlsu_top.limits.toml", "signoff/vlsu_top.power.toml"]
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

# clock-domain crossings of the control port
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is an outside pin, synchronized by two flops in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_cfg.request_q", "u_control_core.ack_q"]
reason = "the four-phase request and acknowledge flags, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_control_cfg.we_q", "u_control_cfg.addr_q", "u_control_cfg.wdata_q", "u_control_core.rdata_q"]
reason = "held request words and read data, stable from before their flag is raised until the answer returns"
