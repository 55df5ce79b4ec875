# dry run of the metal-only change stage on the top: a spare buffer takes the
# loads with time to spare off a net of the worst setup path. Never part of a
# release.
include = ["signoff/vlsu_top.limits.toml", "signoff/vlsu_top.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/vlsu_top/synth.v"
def = "build/eco/top_fanout_buffer/final.def"
gds = "build/eco/top_fanout_buffer/final.gds"

# A change of timing alone: one spare buffer is connected in the signal
# layers, so the logic, the clock tree and the base layers of the routed top
# stay. The router may redraw M1 to M7 and their vias. The layers listed are
# those the change must leave as they are: M8 and M9 carry the supply alone.
[frozen]
start = "build/eco/top_fanout_buffer/base.def"
keep = ["base_layers", "placement", "logic", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change of timing: a spare buffer is connected in the top's signal layers, M1 to M7 and their vias, and the supply layers above stay"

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
