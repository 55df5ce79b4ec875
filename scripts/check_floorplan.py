#!/usr/bin/env python3
"""Holds a placed or routed vlsu_tile, and the flow settings that made it, to the tile's floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from pathlib import Path

UTILIZATION_PCT = 54.0
# from the scan netlist to routing the cell area grows by 8 to 24%, part of it in placement
PLACED_GROWTH = 1.24
ROUTED_TOLERANCE_PCT = 1.5
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
TOP_LAYER = "M6"
CHAINS = 6
SUPPLY_LAYER = "M6"
SYNC_FIRST_STAGE = re.compile(r"stage1_q")
NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")
REPEATERS = re.compile(r"^(BUF|INV|HB)")
# spare cells stand outside the chains and are judged by the spare-cell check
SPARE_PREFIX = "spare_"

ROOT = Path(__file__).resolve().parent.parent


class BadInput(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise BadInput(f"cannot read {path}: {error.strerror}")


def read_lefs(platform):
    tech = glob.glob(f"{platform}/lef/asap7_tech_*.lef")
    cells = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef")
    if not tech or not cells:
        raise BadInput(f"no ASAP7 LEF files under {platform}/lef")
    layers = {}
    for name, body in re.findall(r"^LAYER (\w+)\s*\n(.*?)^END \1", read_text(tech[0]), re.M | re.S):
        kind = re.search(r"TYPE (\w+)", body)
        direction = re.search(r"DIRECTION (\w+)", body)
        if kind and kind[1] == "ROUTING":
            layers[name] = {"direction": direction[1] if direction else None, "level": len(layers) + 1}
    sizes = {}
    for path in cells:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", read_text(path), re.M | re.S):
            sizes[name] = float(width) * float(height)
    return layers, sizes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        found[name] = match[1] if match else ""
    return found


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise BadInput(f"{path} has no units or die area")
    scale = float(units[1])
    design = {"die": [int(value) / scale for value in die.groups()], "rows": [], "tracks": set()}
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        design["rows"].append((int(x) / scale, int(y) / scale, int(count) * int(step) / scale))
    design["tracks"] = set(re.findall(r"^TRACKS [XY] .* LAYER (\S+) ;", text, re.M))
    parts = sections(text)

    design["components"] = dict(re.findall(r"^\s*- (\S+) (\S+)", parts["COMPONENTS"], re.M))
    design["pins"] = {}
    for entry in parts["PINS"].split(";\n"):
        name = re.search(r"- (\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        design["pins"][name[1]] = {"layers": set(layers), "use": use[1] if use else "SIGNAL",
                                   "y": (int(place[2]) + (int(layer[3]) + int(layer[5])) / 2) / scale if place and layer else None}
    design["nets"] = {}
    for entry in re.split(r";\s*\n", parts["NETS"]):
        name = re.search(r"^\s*- (\S+)", entry)
        if name:
            design["nets"][name[1]] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+|V\d+)", parts["SPECIALNETS"]))
    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", parts["NETS"]))
    return design


def settings():
    values = {}
    for path in (ROOT / "flow/common.tcl", ROOT / "flow/tile/settings.tcl"):
        for name, value in re.findall(r"^set (\w+) (\S+)\s*$", read_text(path), re.M):
            values[name] = value
    return values


def chains(design):
    """Each scan input traced through SI and QN, and through buffers, to a scan output."""
    where = {}
    for net, ends in design["nets"].items():
        for inst, pin in ends:
            where[(inst, pin)] = net
    members = {net: ends for net, ends in design["nets"].items()}
    components = design["components"]

    def next_ends(net):
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in members.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif inst != "PIN" and pin == "SI":
                    found.append((inst, pin))
                elif inst != "PIN" and pin == "A" and REPEATERS.match(components.get(inst, "")):
                    if (inst, "Y") in where:
                        queue.append(where[(inst, "Y")])
        return found

    traced = {}
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = where.get(("PIN", port))
        flops, end = [], None
        while net is not None and len(flops) <= len(components):
            ends = next_ends(net)
            if len(ends) != 1:
                end = f"a fork or break after {flops[-1] if flops else port} ({len(ends)} next)"
                break
            inst, pin = ends[0]
            if inst == "PIN":
                end = pin
                break
            flops.append(inst)
            net = where.get((inst, "QN"))
        traced[chain] = (flops, end)
    return traced


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the tile's placed or routed DEF")
    parser.add_argument("--stage", choices=("place", "route"), default="place")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    options = parser.parse_args()

    results = []

    def check(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    try:
        layers, sizes = read_lefs(options.platform)
        design = read_def(options.def_file)
        values = settings()
    except BadInput as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    # settings
    for name, wanted in (("tile_utilization", UTILIZATION_PCT / 100), ("tile_aspect", ASPECT)):
        value = values.get(name)
        check(f"setting {name}", value is not None and abs(float(value) - wanted) < 1e-9, f"{value}, target {wanted}")
    check("setting max_routing_layer", values.get("max_routing_layer") == TOP_LAYER, f"{values.get('max_routing_layer')}, target {TOP_LAYER}")
    check("setting scan_chains", values.get("scan_chains") == str(CHAINS), f"{values.get('scan_chains')}, target {CHAINS}")

    # outline
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    check("aspect", width > height and abs(width / height / ASPECT - 1) <= ASPECT_TOLERANCE,
          f"{width:.3f} x {height:.3f} um, {width / height:.4f}:1")

    # utilization over the core, taps included, fill and decap left out
    if not design["rows"]:
        check("utilization", False, "no rows")
    else:
        core_x0 = min(row[0] for row in design["rows"])
        core_x1 = max(row[0] + row[2] for row in design["rows"])
        ys = sorted({row[1] for row in design["rows"]})
        row_height = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0.27
        core_area = (core_x1 - core_x0) * (ys[-1] + row_height - ys[0])
        unknown = sorted({master for master in design["components"].values() if master not in sizes})
        area = sum(sizes.get(master, 0.0) for master in design["components"].values() if not NOT_COUNTED.match(master))
        share = 100 * area / core_area
        if options.stage == "place":
            low, high = UTILIZATION_PCT / PLACED_GROWTH, UTILIZATION_PCT
        else:
            low, high = UTILIZATION_PCT - ROUTED_TOLERANCE_PCT, UTILIZATION_PCT + ROUTED_TOLERANCE_PCT
        check("utilization", not unknown and low <= share <= high,
              f"{share:.2f}% of {core_area:.1f} um2 ({len(design['components'])} cells), limits {low:.1f} to {high:.1f}%"
              + (f"; cells with no LEF size: {unknown[:5]}" if unknown else ""))

    # pins: bank ports north, the rest south, on vertical layers
    wrong_edge, wrong_layer = [], []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        north = pin["y"] is not None and abs(pin["y"] - y1) < abs(pin["y"] - y0)
        if pin["y"] is None or north != name.startswith("bank_"):
            wrong_edge.append(name)
        if any(layers.get(layer, {}).get("direction") != "VERTICAL" for layer in pin["layers"]):
            wrong_layer.append(name)
    signals = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    check("pin sides", signals > 0 and not wrong_edge, f"{signals} signal pins" + (f"; wrong edge: {wrong_edge[:5]}" if wrong_edge else ", bank ports north, others south"))
    check("pin layers", signals > 0 and not wrong_layer, "all on vertical layers" if not wrong_layer else f"not vertical: {wrong_layer[:5]}")

    # layers M1 to M6 only
    top = layers[TOP_LAYER]["level"]
    used = design["tracks"] | design["special_layers"] | design["wire_layers"]
    used |= {layer for pin in design["pins"].values() for layer in pin["layers"]}
    above = sorted(layer for layer in used if layer in layers and layers[layer]["level"] > top)
    check("routing layers", not above and design["tracks"], f"tracks on {sorted(design['tracks'])}" + (f"; above {TOP_LAYER}: {above}" if above else ""))

    # supply pins are the M6 straps
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = design["pins"].get(net)
        check(f"supply pin {net}", pin is not None and pin["use"] == use and pin["layers"] == {SUPPLY_LAYER},
              f"on {sorted(pin['layers']) if pin else 'nothing'}, target {SUPPLY_LAYER}")

    # scan
    plain = [inst for inst, master in design["components"].items() if master.startswith("DFF") and not inst.startswith(SPARE_PREFIX)]
    scan = {inst for inst, master in design["components"].items() if master.startswith("SDF")}
    check("scan flops", not plain and scan, f"{len(scan)} scan flops" + (f", {len(plain)} plain flops left" if plain else ""))
    traced = chains(design)
    covered = []
    for chain, (flops, end) in traced.items():
        good = end == f"scan_out[{chain}]" and flops and not SYNC_FIRST_STAGE.search(flops[-1])
        detail = f"{len(flops)} flops to {end}"
        if flops and SYNC_FIRST_STAGE.search(flops[-1]):
            detail += f", ends on a synchronizer's first stage {flops[-1]}"
        check(f"chain {chain}", bool(good), detail)
        covered += flops
    lengths = [len(flops) for flops, _ in traced.values()]
    check("chains", len(covered) == len(set(covered)) and set(covered) == scan and max(lengths) - min(lengths) <= 1,
          f"{len(set(covered))} of {len(scan)} scan flops in chains of {lengths}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
