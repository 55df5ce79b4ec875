#!/usr/bin/env python3
"""Holds the top's floorplan, and its placement when given, to the top's floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from pathlib import Path

from check_floorplan import SPARE_PREFIX, BadInput, read_lefs, read_text

ROOT = Path(__file__).resolve().parent.parent

TILE_MASTER = "vlsu_tile"
TILES = 8
CHANNEL_MAX_UM = 10.0
SIGNAL_TOP_LAYER = "M7"
SUPPLY_NETS = {"VDD", "VSS"}
SEQUENCER_PORTS = re.compile(r"^(cmd_|ret_|cfg_|scan_|clk$|rst_n$)")
BANK_PORTS = {"bank_req_sel": 1, "bank_req_addr": 14, "bank_req_tag": 7, "bank_cpl_valid": 1, "bank_cpl_tag": 7}
# the root gate's region and cell stay this close to the tile's clock pin, in x and in y
ROOT_GATE_REACH_UM = 3.0
TOP_CHAINS = {0: "clk", 1: "clk", 2: "clk", 3: "cfg_clk"}
TILE_CHAINS = 6
SYNC_FIRST_STAGE = re.compile(r"stage1_q")
REPEATERS = re.compile(r"^(BUF|INV|HB)")
TOLERANCE_UM = 0.001


def settings():
    values = {}
    for path in (ROOT / "flow/common.tcl", ROOT / "flow/top/settings.tcl"):
        for name, value in re.findall(r"^set (\w+) (.+?)\s*$", read_text(path), re.M):
            values[name] = value.strip("{}")
    return values


def cell_outputs(platform):
    outputs = {}
    for path in glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef"):
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", read_text(path), re.M | re.S):
            outputs[name] = set(re.findall(r"^\s*PIN (\S+)\s*\n\s*DIRECTION OUTPUT", body, re.M))
    return outputs


def read_tile_lef(path):
    text = read_text(path)
    macro = re.search(rf"^MACRO {TILE_MASTER}\s*\n(.*?)^END {TILE_MASTER}", text, re.M | re.S)
    if not macro:
        raise BadInput(f"{path} has no macro {TILE_MASTER}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro[1])
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", macro[1], re.M | re.S):
        layer = re.search(r"LAYER (\S+) ;", body)
        rect = re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body)
        if layer and rect:
            x0, y0, x1, y1 = map(float, rect.groups())
            pins[name] = {"layer": layer[1], "x": (x0 + x1) / 2, "y": (y0 + y1) / 2}
    if not size or not pins:
        raise BadInput(f"{path} gives no size or pins for {TILE_MASTER}")
    return float(size[1]), float(size[2]), pins


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match[1] if match else ""


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise BadInput(f"{path} has no units or die area")
    scale = float(units[1])
    design = {"die": [int(value) / scale for value in die.groups()], "components": {}, "pins": {},
              "nets": {}, "special_layers": {}, "regions": {}, "groups": {}}

    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        design["components"][match[1]] = {
            "master": match[2], "placed": bool(place),
            "x": int(place[2]) / scale if place else None, "y": int(place[3]) / scale if place else None,
            "orient": place[4] if place else None}

    for entry in section(text, "PINS").split(";\n"):
        name = re.search(r"- (\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        pin = {"use": use[1] if use else "SIGNAL", "layers": set(re.findall(r"\+ LAYER (\S+)", entry)), "x": None, "y": None}
        if layer and place:
            pin["x"] = (int(place[1]) + (int(layer[2]) + int(layer[4])) / 2) / scale
            pin["y"] = (int(place[2]) + (int(layer[3]) + int(layer[5])) / 2) / scale
        design["pins"][name[1]] = pin

    for entry in re.split(r";\s*\n", section(text, "NETS")):
        name = re.search(r"^\s*- (\S+)", entry)
        if name:
            connections, _, wiring = entry.partition("+")
            design["nets"][name[1]] = {"ends": re.findall(r"\( (\S+) (\S+) \)", connections),
                                       "layers": set(re.findall(r"(?:ROUTED|NEW) (M\d+)", wiring))}
    for entry in re.split(r";\s*\n", section(text, "SPECIALNETS")):
        name = re.search(r"^\s*- (\S+)", entry)
        if name:
            design["special_layers"][name[1]] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))

    for name, x0, y0, x1, y1, rest in re.findall(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)([^;]*);", section(text, "REGIONS")):
        kind = re.search(r"\+ TYPE (\w+)", rest)
        design["regions"][name] = {"box": [int(value) / scale for value in (x0, y0, x1, y1)], "type": kind[1] if kind else None}
    for entry in section(text, "GROUPS").split(";"):
        match = re.search(r"- (\S+)((?:\s+[^+\s]\S*)*)\s*(?:\+ REGION (\S+))?", entry)
        if match:
            design["groups"][match[1]] = {"members": match[2].split(), "region": match[3]}
    return design


def tile_pin_position(tile, pin, tile_height):
    y = pin["y"] if tile["orient"] == "N" else tile_height - pin["y"]
    return tile["x"] + pin["x"], tile["y"] + y


def tile_pin_name(port, bit):
    width = BANK_PORTS[port]
    bank, offset = divmod(bit, width)
    tile, tile_bank = bank % TILES, bank // TILES
    return tile, f"{port}[{tile_bank * width + offset}]"


def pin_owner(design):
    owner = {}
    for net, entry in design["nets"].items():
        for end in entry["ends"]:
            owner[end] = net
    return owner


def root_gate(design, owner, outputs, tile):
    net = owner.get((tile, "clk"))
    if net is None:
        return None
    for inst, pin in design["nets"][net]["ends"]:
        master = design["components"].get(inst, {}).get("master", "")
        if master.startswith("ICG") and pin in outputs.get(master, set()):
            return inst
    return None


def clock_port(design, owner, outputs, inst):
    """The port that clocks an instance, through clock gates, buffers and inverters."""
    net = owner.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        ends = design["nets"][net]["ends"]
        ports = [pin for cell, pin in ends if cell == "PIN"]
        if ports:
            return ports[0]
        drivers = [(cell, pin) for cell, pin in ends
                   if cell != "PIN" and pin in outputs.get(design["components"].get(cell, {}).get("master", ""), set())]
        if len(drivers) != 1:
            return None
        cell = drivers[0][0]
        master = design["components"][cell]["master"]
        source = "CLK" if master.startswith("ICG") else "A" if REPEATERS.match(master) else None
        net = owner.get((cell, source)) if source else None
    return None


def next_ends(design, owner, net):
    """Scan inputs, tile pins and scan outputs that a net reaches through repeaters."""
    found, seen, queue = [], set(), [net]
    while queue:
        current = queue.pop()
        if current in seen or current not in design["nets"]:
            continue
        seen.add(current)
        for inst, pin in design["nets"][current]["ends"]:
            master = design["components"].get(inst, {}).get("master", "")
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append((inst, pin))
            elif (master == TILE_MASTER and pin.startswith("scan_in")) or pin == "SI":
                found.append((inst, pin))
            elif pin == "A" and REPEATERS.match(master) and (inst, "Y") in owner:
                queue.append(owner[(inst, "Y")])
    return found


def trace_chain(design, owner, start):
    flops, net = [], start
    while net is not None and len(flops) <= len(design["components"]):
        ends = next_ends(design, owner, net)
        if len(ends) != 1:
            return flops, f"a fork or break after {flops[-1] if flops else 'the input'} ({len(ends)} next)"
        inst, pin = ends[0]
        if inst == "PIN" or design["components"][inst]["master"] == TILE_MASTER:
            return flops, pin if inst == "PIN" else f"{inst}/{pin}"
        flops.append(inst)
        net = owner.get((inst, "QN"))
    return flops, "a loop"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the top's floorplan DEF")
    parser.add_argument("--placed", help="the top's placed DEF, for the root gates, strips and scan chains")
    parser.add_argument("--routed", help="the top's routed DEF, whose bank-port buffers must stand in the floorplan's strips")
    parser.add_argument("--tile-lef", default=str(ROOT / "build/pnr/vlsu_tile/vlsu_tile.lef"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    options = parser.parse_args()

    results = []

    def check(name, passed, detail):
        results.append(bool(passed))
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    try:
        layers, _ = read_lefs(options.platform)
        outputs = cell_outputs(options.platform)
        tile_width, tile_height, tile_pins = read_tile_lef(options.tile_lef)
        values = settings()
        stages = [("floorplan", read_def(options.def_file))]
        if options.placed:
            stages.append(("placed", read_def(options.placed)))
        routed = read_def(options.routed) if options.routed else None
    except BadInput as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    # settings
    check("setting max_routing_layer", values.get("max_routing_layer") == SIGNAL_TOP_LAYER,
          f"{values.get('max_routing_layer')}, target {SIGNAL_TOP_LAYER}")
    channel = values.get("channel_width")
    check("setting channel_width", channel is not None and 0 < float(channel) <= CHANNEL_MAX_UM,
          f"{channel} um, at most {CHANNEL_MAX_UM}")
    chains = values.get("scan_chains", "").split()
    check("setting scan_chains", chains == [str(chain) for chain in TOP_CHAINS], f"{chains}, target {list(TOP_CHAINS)}")
    top_level = layers[SIGNAL_TOP_LAYER]["level"]

    for stage, design in stages:
        x0, y0, x1, y1 = design["die"]
        components = design["components"]

        # tiles: 4 to 7 north in R0, 0 to 3 south in MX, west to east
        tiles = {name: entry for name, entry in components.items() if entry["master"] == TILE_MASTER}
        names = [f"u_tile{index}" for index in range(TILES)]
        found = sorted(tiles) == sorted(names) and all(tiles[name]["placed"] for name in names)
        check(f"{stage} tiles", found, f"{len(tiles)} placed instances of {TILE_MASTER}: {sorted(tiles)}")
        if not found:
            continue
        wrong = [f"{name} {tiles[name]['orient']}" for index, name in enumerate(names)
                 if tiles[name]["orient"] != ("N" if index >= 4 else "FS")]
        check(f"{stage} tile orientation", not wrong, "tiles 4 to 7 R0, 0 to 3 MX" + (f"; wrong: {wrong}" if wrong else ""))
        north_y = {tiles[name]["y"] for name in names[4:]}
        south_y = {tiles[name]["y"] for name in names[:4]}
        columns = [tiles[name]["x"] for name in names[:4]]
        rows_good = (len(north_y) == 1 and len(south_y) == 1 and min(north_y) >= max(south_y) + tile_height
                     and columns == sorted(columns)
                     and all(tiles[names[index]]["x"] == tiles[names[index + 4]]["x"] for index in range(4)))
        spine = min(north_y) - max(south_y) - tile_height
        check(f"{stage} tile rows", rows_good,
              f"north row at y {sorted(north_y)}, south row at y {sorted(south_y)}, columns west to east at x {columns}, spine {spine:.3f} um")
        inside = all(x0 <= tiles[name]["x"] and tiles[name]["x"] + tile_width <= x1 and
                     y0 <= tiles[name]["y"] and tiles[name]["y"] + tile_height <= y1 for name in names)
        check(f"{stage} tiles inside the die", inside, f"die {x1 - x0:.3f} x {y1 - y0:.3f} um")
        gaps = [tiles[names[index + 1]]["x"] - tiles[names[index]]["x"] - tile_width for index in range(3)]
        check(f"{stage} channels", all(0 < gap <= CHANNEL_MAX_UM + TOLERANCE_UM for gap in gaps),
              f"{', '.join(f'{gap:.3f}' for gap in gaps)} um, at most {CHANNEL_MAX_UM}")

        # pins: each bank port in front of its tile pin, the sequencer side on the west edge of the spine
        spine_y0, spine_y1 = max(south_y) + tile_height, min(north_y)
        misplaced, sequencer, unknown = [], 0, []
        for name, pin in design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            bus = re.match(r"^(\w+)\[(\d+)\]$", name)
            if pin["x"] is None:
                misplaced.append(f"{name} (not placed)")
            elif bus and bus[1] in BANK_PORTS:
                tile, tile_pin = tile_pin_name(bus[1], int(bus[2]))
                if tile_pin not in tile_pins:
                    misplaced.append(f"{name} (no tile pin {tile_pin})")
                    continue
                x, _ = tile_pin_position(tiles[f"u_tile{tile}"], tile_pins[tile_pin], tile_height)
                edge_y = y1 if tile >= 4 else y0
                if abs(pin["x"] - x) > TOLERANCE_UM or abs(pin["y"] - edge_y) > 1.0 \
                        or pin["layers"] != {tile_pins[tile_pin]["layer"]}:
                    misplaced.append(f"{name} at ({pin['x']:.3f}, {pin['y']:.3f}), u_tile{tile}/{tile_pin} at x {x:.3f}")
            elif SEQUENCER_PORTS.match(name):
                sequencer += 1
                if pin["x"] - x0 > 1.0 or not spine_y0 <= pin["y"] <= spine_y1:
                    misplaced.append(f"{name} at ({pin['x']:.3f}, {pin['y']:.3f})")
            else:
                unknown.append(name)
        check(f"{stage} pin sides", not misplaced and not unknown and sequencer,
              f"{sequencer} sequencer-side pins on the west edge between y {spine_y0:.3f} and {spine_y1:.3f}, bank pins in front of their tile pins"
              + (f"; misplaced: {misplaced[:4]}" if misplaced else "") + (f"; not expected: {unknown[:4]}" if unknown else ""))

        # routing layers: signals up to M7, M8 and M9 for the supply alone
        above = set()
        for pin in design["pins"].values():
            if pin["use"] not in ("POWER", "GROUND"):
                above |= {layer for layer in pin["layers"] if layers.get(layer, {}).get("level", 99) > top_level}
        for entry in design["nets"].values():
            above |= {layer for layer in entry["layers"] if layers[layer]["level"] > top_level}
        for net, used in design["special_layers"].items():
            if net not in SUPPLY_NETS:
                above |= {layer for layer in used if layers[layer]["level"] > top_level}
        check(f"{stage} routing layers", not above,
              f"signals up to {SIGNAL_TOP_LAYER}" + (f"; above it: {sorted(above)}" if above else ""))

        # root gates beside their tile's clock pin, by their region before placement and by their cell after it
        owner = pin_owner(design)
        far = []
        for index, name in enumerate(names):
            gate = root_gate(design, owner, outputs, name)
            clock_x, clock_y = tile_pin_position(tiles[name], tile_pins["clk"], tile_height)
            if gate is None:
                far.append(f"{name}: no clock gate drives clk")
                continue
            if components[gate]["placed"]:
                box = (components[gate]["x"], components[gate]["y"], components[gate]["x"], components[gate]["y"] + 0.27)
            else:
                groups = [group for group in design["groups"].values() if gate in group["members"]]
                region = design["regions"].get(groups[0]["region"]) if len(groups) == 1 else None
                if region is None:
                    far.append(f"{name}: {gate} is neither placed nor bounded")
                    continue
                box = region["box"]
            reach = max(abs(box[0] - clock_x), abs(box[2] - clock_x), abs(box[1] - clock_y), abs(box[3] - clock_y))
            if reach > ROOT_GATE_REACH_UM:
                far.append(f"{name}: {gate} reaches {reach:.2f} um from the clock pin")
        check(f"{stage} root gates", not far, f"within {ROOT_GATE_REACH_UM} um of each tile's clock pin" + (f"; {far[:4]}" if far else ""))

        if stage == "floorplan":
            strips = [name for name in ("strip_south", "strip_north") if design["regions"].get(name, {}).get("type") == "FENCE"]
            check("floorplan strips", len(strips) == 2, f"fences {strips}")
            continue

        # placed: the strips hold the bank ports' buffers, their spare groups and taps alone
        bank_buffers = set()
        for port in design["pins"]:
            if port.split("[")[0] in BANK_PORTS and ("PIN", port) in owner:
                bank_buffers |= {cell for cell, _ in design["nets"][owner[("PIN", port)]]["ends"] if cell != "PIN"}
        boxes = [design["regions"][name]["box"] for name in ("strip_south", "strip_north") if name in design["regions"]]

        def in_strip(entry):
            return any(box[0] <= entry["x"] < box[2] and box[1] <= entry["y"] < box[3] for box in boxes)

        strays = [name for name, entry in components.items() if entry["placed"] and entry["master"] != TILE_MASTER
                  and not entry["master"].startswith("TAPCELL") and in_strip(entry) and name not in bank_buffers
                  and not name.startswith(SPARE_PREFIX)]
        outside = [name for name in bank_buffers if not in_strip(components[name])]
        check("placed strips", len(boxes) == 2 and bank_buffers and not strays and not outside,
              f"{len(bank_buffers)} bank-port buffers in {len(boxes)} strips"
              + (f"; other cells there: {len(strays)}, {strays[:4]}" if strays else "")
              + (f"; buffers outside: {len(outside)}, {outside[:4]}" if outside else ""))

        # placed: four chains, each on one clock, and the tiles' chains straight to their pins
        scan_flops = {name for name, entry in components.items() if entry["master"].startswith("SDF")}
        plain = [name for name, entry in components.items() if entry["master"].startswith("DFF") and not name.startswith(SPARE_PREFIX)]
        check("placed scan flops", scan_flops and not plain, f"{len(scan_flops)} scan flops" + (f", {len(plain)} plain flops left" if plain else ""))
        covered = []
        for chain, clock in TOP_CHAINS.items():
            flops, end = trace_chain(design, owner, owner.get(("PIN", f"scan_in[{chain}]")))
            clocks = {clock_port(design, owner, outputs, flop) for flop in flops}
            good = end == f"scan_out[{chain}]" and flops and clocks == {clock} and not SYNC_FIRST_STAGE.search(flops[-1])
            detail = f"{len(flops)} flops to {end}, clocked by {sorted(str(name) for name in clocks)}"
            if flops and SYNC_FIRST_STAGE.search(flops[-1]):
                detail += f", ends on a synchronizer's first stage {flops[-1]}"
            check(f"placed chain {chain}", good, detail)
            covered += flops
        check("placed chains", len(covered) == len(set(covered)) and set(covered) == scan_flops,
              f"{len(set(covered))} of {len(scan_flops)} scan flops on the four chains")
        broken = []
        for tile in range(TILES):
            for chain in range(TILE_CHAINS):
                port = len(TOP_CHAINS) + TILE_CHAINS * tile + chain
                flops, end = trace_chain(design, owner, owner.get(("PIN", f"scan_in[{port}]")))
                if flops or end != f"u_tile{tile}/scan_in[{chain}]":
                    broken.append(f"scan_in[{port}] to {end}")
                flops, end = trace_chain(design, owner, owner.get((f"u_tile{tile}", f"scan_out[{chain}]")))
                if flops or end != f"scan_out[{port}]":
                    broken.append(f"u_tile{tile}/scan_out[{chain}] to {end}")
        check("placed tile chains", not broken, f"{TILES * TILE_CHAINS} chains pass straight to the tiles" + (f"; {broken[:4]}" if broken else ""))

    if routed:
        # routed: every repeater between a bank port and its tile pin stands in a strip
        boxes = [stages[0][1]["regions"][name]["box"] for name in ("strip_south", "strip_north")
                 if name in stages[0][1]["regions"]]
        owner = pin_owner(routed)
        components = routed["components"]
        repeaters, unreached, ports = set(), [], 0
        for port in routed["pins"]:
            if port.split("[")[0] not in BANK_PORTS:
                continue
            ports += 1
            nets, seen, tile_reached = [owner.get(("PIN", port))], set(), False
            while nets:
                net = nets.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                for cell, pin in routed["nets"][net]["ends"]:
                    if cell == "PIN":
                        continue
                    master = components[cell]["master"]
                    if master == TILE_MASTER:
                        tile_reached = True
                    elif REPEATERS.match(master) and cell not in repeaters:
                        repeaters.add(cell)
                        nets += [owner.get((cell, other)) for other in ("A", "Y")]
            if not tile_reached:
                unreached.append(port)

        def inside(entry):
            return any(box[0] <= entry["x"] < box[2] and box[1] <= entry["y"] < box[3] for box in boxes)

        outside = sorted(name for name in repeaters if not inside(components[name]))
        check("routed strips", len(boxes) == 2 and ports and not unreached and not outside,
              f"{len(repeaters)} repeaters on the paths of {ports} bank ports, all in the strips" if not outside else
              f"{len(outside)} of {len(repeaters)} repeaters outside the strips: {outside[:4]}"
              + (f"; ports that reach no tile: {unreached[:4]}" if unreached else ""))

    if not options.placed:
        print("SKIP placed checks: no placed DEF given (root gates by region only, strips, scan chains)")
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
