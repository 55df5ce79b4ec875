#!/usr/bin/env python3
"""Spare cells of a routed level against the specification: count, reach, ties, open outputs and isolation."""

import argparse
import collections
import os
import re
import sys
from pathlib import Path

from check_floorplan import NOT_COUNTED, BadInput, read_text

ROOT = Path(__file__).resolve().parent.parent
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
PHYSICAL = re.compile(r"^TAPCELL")


def spec_tables(path):
    """The simple tables of the specification's section on spare cells, as lists of rows."""
    lines = read_text(path).splitlines()
    start = None
    for index, line in enumerate(lines[:-1]):
        if line.strip() == "Spare cells" and re.fullmatch(r"-{5,}", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise BadInput(f"{path} has no section Spare cells")
    end = len(lines)
    for index in range(start, len(lines) - 1):
        if lines[index].strip() and re.fullmatch(r"-{5,}", lines[index + 1].strip()):
            end = index
            break

    tables = []
    block = []
    for line in lines[start:end] + [""]:
        if line.strip():
            block.append(line)
            continue
        if len(block) >= 4 and re.fullmatch(r"=+( +=+)+", block[0].strip()) and block[2] == block[0] and block[-1] == block[0]:
            starts = [found.start() for found in re.finditer(r"=+", block[0])]

            def split(text):
                return [text[a:b].strip() for a, b in zip(starts, starts[1:] + [None])]

            tables.append((split(block[1]), [split(text) for text in block[3:-1]]))
        block = []
    return tables


def specification(path, level):
    kinds = groups = reach = None
    for header, body in spec_tables(path):
        names = [cell.lower() for cell in header]
        if names[:2] == ["kind", "cell"]:
            kinds = {}
            for row in body:
                if not re.fullmatch(r"\w+", row[0]) or not re.fullmatch(r"\w+", row[1]):
                    raise BadInput(f"unparsed row of the specification's group table: {row}")
                kinds[row[0]] = row[1]
        elif names[0] == "level" and "groups" in names and "reach" in names:
            for row in body:
                if row[0].strip("`") != level:
                    continue
                count = re.fullmatch(r"\d+", row[names.index("groups")])
                distance = re.fullmatch(r"([\d.]+) um", row[names.index("reach")])
                if not count or not distance:
                    raise BadInput(f"unparsed row of the specification's grid table: {row}")
                groups, reach = int(count[0]), float(distance[1])
    if not kinds:
        raise BadInput(f"{path}: no table of the group's kinds in Spare cells")
    if groups is None:
        raise BadInput(f"{path}: no row for {level} in the grid table of Spare cells")
    return kinds, groups, reach


def read_lef(paths):
    """Size, pin directions and class of every macro."""
    macros = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if not size:
                raise BadInput(f"{path}: macro {name} has no size")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                if use and use[1] in ("POWER", "GROUND"):
                    continue
                pins[pin] = direction[1] if direction else "INPUT"
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            macros[name] = {"size": (float(size[1]), float(size[2])), "pins": pins, "class": kind[1] if kind else "CORE"}
    if not macros:
        raise BadInput("no macros in the LEF files")
    return macros


def read_layout(path):
    text = read_text(path)
    if not text.rstrip().endswith("END DESIGN"):
        raise BadInput(f"{path} is cut short")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not components or not nets:
        raise BadInput(f"{path} has no units, components or nets")
    scale = float(units[1])

    cells = {}
    for entry in components[2].split(";\n"):
        if not entry.strip():
            continue
        found = re.match(r"\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if not found:
            raise BadInput(f"unparsed or unplaced component: {entry.strip()[:100]}")
        cells[found[1]] = {"master": found[2], "x": int(found[3]) / scale, "y": int(found[4]) / scale}
    if len(cells) != int(components[1]):
        raise BadInput(f"{path} declares {components[1]} components and lists {len(cells)}")

    pin_net = {}
    net_pins = {}
    entries = [entry for entry in re.split(r";\s*\n", nets[2]) if entry.strip()]
    for entry in entries:
        found = re.match(r"\s*- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", entry)
        if not found:
            raise BadInput(f"unparsed net: {entry.strip()[:100]}")
        name = found[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found[2])
        net_pins[name] = pins
        for pin in pins:
            pin_net[pin] = name
    if len(entries) != int(nets[1]):
        raise BadInput(f"{path} declares {nets[1]} nets and lists {len(entries)}")
    return cells, net_pins, pin_net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the level's routed DEF")
    parser.add_argument("--level", required=True, help="the level's name in the specification's grid table")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block on the level; repeat for each")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--spec", default=str(ROOT / "doc/spec.rst"))
    options = parser.parse_args()
    level = options.level

    def fail(text):
        print(f"FAIL spare_cells {level}: {text}")
        return 1

    try:
        kinds, groups_wanted, reach = specification(options.spec, level)
        kit = sorted(Path(options.platform, "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
        if not kit:
            raise BadInput(f"no cell LEF files under {options.platform}/lef")
        macros = read_lef([str(path) for path in kit] + options.lef)
        cells, net_pins, pin_net = read_layout(options.def_file)
    except BadInput as error:
        return fail(str(error))

    unknown = sorted({cell["master"] for cell in cells.values() if cell["master"] not in macros})
    if unknown:
        return fail(f"cells with no LEF: {', '.join(unknown[:5])}")

    def center(name):
        cell = cells[name]
        width, height = macros[cell["master"]]["size"]
        return cell["x"] + width / 2, cell["y"] + height / 2

    # groups and their content
    groups = collections.defaultdict(dict)
    misnamed = []
    for name, cell in cells.items():
        found = SPARE_NAME.match(name)
        if not found:
            if name.startswith("spare_"):
                misnamed.append(name)
            continue
        group, kind = found[1], found[2]
        if kind not in kinds or kinds[kind] != cell["master"] or kind in groups[group]:
            misnamed.append(f"{name} ({cell['master']})")
            continue
        groups[group][kind] = name
    incomplete = {group: sorted(set(kinds) - set(members)) for group, members in groups.items() if set(members) != set(kinds)}
    results = []

    def line(passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} spare_cells {level}: {text}")

    spares = sum(len(members) for members in groups.values())
    line(len(groups) == groups_wanted and not incomplete and not misnamed,
         f"{len(groups)} groups of {len(kinds)} cells ({spares} cells), specification {groups_wanted}"
         + (f"; incomplete groups {dict(list(incomplete.items())[:3])}" if incomplete else "")
         + (f"; cells that fit no kind {misnamed[:4]}" if misnamed else ""))

    # reach of each kind from every standard cell
    points = {kind: [center(members[kind]) for members in groups.values() if kind in members] for kind in kinds}
    standard = [name for name, cell in cells.items() if macros[cell["master"]]["class"] == "CORE"
                and not NOT_COUNTED.match(cell["master"]) and not PHYSICAL.match(cell["master"])]
    centers = [(name, center(name)) for name in standard]
    worst = {}
    for kind, spots in points.items():
        if not spots:
            worst[kind] = (float("inf"), None)
            continue
        far, where = -1.0, None
        for name, (x, y) in centers:
            distance = min(abs(x - sx) + abs(y - sy) for sx, sy in spots)
            if distance > far:
                far, where = distance, name
        worst[kind] = (far, where)
    over = {kind: value for kind, value in worst.items() if value[0] > reach}
    longest = max(worst, key=lambda kind: worst[kind][0])
    line(bool(standard) and not over,
         f"largest distance from any of {len(standard)} cells to the nearest spare of a kind {worst[longest][0]:.1f} um "
         f"({longest}, from {worst[longest][1]}), specification at most {reach:.1f} um"
         + (f"; over it: {', '.join(f'{kind} {value[0]:.1f} um' for kind, value in over.items())}" if over else ""))

    # inputs on the group's tie net, flop clocks on the group's clock gate
    wrong_inputs = []
    inputs = 0
    for group, members in groups.items():
        tie_net = f"spare_{group}_tie_lo"
        clock_net = f"spare_{group}_gclk"
        for kind, name in members.items():
            for pin, direction in macros[cells[name]["master"]]["pins"].items():
                if direction != "INPUT":
                    continue
                inputs += 1
                want = clock_net if kind.startswith("flop") and pin == "CLK" else tie_net
                have = pin_net.get((name, pin))
                if have != want:
                    wrong_inputs.append(f"{name}/{pin} on {have or 'nothing'}")
        if "tie" in members and (members["tie"], "L") not in net_pins.get(tie_net, []):
            wrong_inputs.append(f"{tie_net} not driven by {members['tie']}/L")
        if "icg" in members and (members["icg"], "GCLK") not in net_pins.get(clock_net, []):
            wrong_inputs.append(f"{clock_net} not driven by {members['icg']}/GCLK")
    line(inputs > 0 and not wrong_inputs,
         f"{inputs} spare inputs, each tied to its group's tie net or, for a flop's clock, on its group's clock gate"
         + (f"; not so: {len(wrong_inputs)}, {wrong_inputs[:4]}" if wrong_inputs else ""))

    # outputs open, nets only among the group's own pins
    loaded = []
    crossing = []
    outputs = 0
    for group, members in groups.items():
        own = set(members.values())
        own_nets = {f"spare_{group}_tie_lo", f"spare_{group}_gclk"}
        for kind, name in members.items():
            for pin, direction in macros[cells[name]["master"]]["pins"].items():
                net = pin_net.get((name, pin))
                if direction == "OUTPUT" and net not in own_nets:
                    outputs += 1
                    if net is not None and len(net_pins[net]) > 1:
                        loaded.append(f"{name}/{pin} on {net}")
                if net is not None:
                    strangers = [f"{inst}/{other}" for inst, other in net_pins[net] if inst not in own]
                    if strangers:
                        crossing.append(f"{net}: {strangers[:2]}")
    line(outputs > 0 and not loaded,
         f"{outputs} spare outputs, each left open"
         + (f"; loaded: {len(loaded)}, {loaded[:4]}" if loaded else ""))
    line(not crossing,
         "every net on a spare pin reaches only its own group's pins, so no spare is in a scan chain or on a functional net"
         + (f"; not so: {len(crossing)}, {sorted(set(crossing))[:4]}" if crossing else ""))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
