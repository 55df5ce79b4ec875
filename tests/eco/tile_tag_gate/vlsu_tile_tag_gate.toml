# dry run of the metal-only change stage on the tile: the completion tag gates
# open in reset only in its first cycle. Never part of a release.
include = ["signoff/vlsu_tile.limits.toml", "signoff/vlsu_tile.power.toml"]
design = "build/eco/tile_tag_gate/vlsu_tile.json"

[files]
synth = "build/eco/tile_tag_gate/synth/synth.v"
def = "build/eco/tile_tag_gate/final.def"
gds = "build/eco/tile_tag_gate/final.gds"

# The base layers of the routed tile stay. The change adds a flop and gates
# from the spares and rewires eight gate enables, so netlist and logic move,
# and the router may redraw M1 to M6 and their vias. The layers listed are
# those the change must leave as they are: the tile has nothing above M6.
[frozen]
start = "build/eco/tile_tag_gate/base.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change: spare cells are connected in the tile's signal layers, M1 to M6 and their vias, and nothing is drawn above them"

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
