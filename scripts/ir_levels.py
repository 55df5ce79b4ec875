#!/usr/bin/env python3
"""Static drop of the tile and the top added, per rail, at 1.25 times full load.

Each level's drop comes from its sign-off ir check at the workload's power.
The worst drop inside the tile is added to the top's worst drop at any tile's
supply pins, and the sum is scaled from the workload to the target's load.
Every tile must draw in the top's run what the tile's own sign-off measured.
"""

import argparse
import csv
import json
import re
import subprocess
import sys
from pathlib import Path

ITEM = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+) \(([-\d.]+), ([-\d.]+)\)")
RAILS = {"VDD": "power", "VSS": "ground"}
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Failed(Exception):
    pass


def read_level(folder):
    """The ir check's worst drop per rail, and the supply that it was taken against."""
    report = folder / "report.json"
    if not report.exists():
        raise Failed("no sign-off report %s" % report)
    data = json.loads(report.read_text())
    checks = data.get("checks", {})
    check = checks.get("ir")
    if not check:
        raise Failed("%s has no ir check (verdict %s)" % (report, data.get("verdict")))
    if check.get("status") not in ("pass", "fail"):
        raise Failed("%s: the ir check did not run to an answer (%s)" % (report, check.get("status")))
    level = {"name": data.get("name"), "status": check["status"], "rails": {}}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            raise Failed("%s: unparsed ir item %s" % (report, item["name"]))
        found = ITEM.fullmatch(item.get("text", ""))
        if not found:
            raise Failed("%s: unparsed ir item %s: %s" % (report, item["name"], item.get("text")))
        rail = item["name"].split("/", 1)[1]
        percent, limit, millivolts = float(found[1]), float(found[2]), float(found[3])
        level["rails"][rail] = {"percent": percent, "limit": limit, "millivolts": millivolts, "at": found[4],
                                "x": float(found[5]), "y": float(found[6]),
                                "supply": round(millivolts / percent / 10, 2) if percent > 0 else None}
    missing = [rail for rail in RAILS if rail not in level["rails"]]
    if missing:
        raise Failed("%s: no drop of %s" % (report, ", ".join(missing)))
    return level


def read_voltages(folder, rail):
    path = folder / "ir" / ("%s.voltage.csv" % rail)
    if not path.exists():
        raise Failed("no voltage map %s" % path)
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != COLUMNS:
            raise Failed("%s does not start with the columns %s" % (path, ",".join(COLUMNS)))
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row[0], row[1], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise Failed("%s line %d unparsed: %s" % (path, number, ",".join(row)))
    if not rows:
        raise Failed("%s is empty" % path)
    return rows


def measured_power(folder):
    """The tile's power at the workload in its own sign-off run, in W."""
    report = folder / "report.json"
    data = json.loads(report.read_text())
    check = data.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        raise Failed("%s has no passed power check, so the tile's power is unknown" % report)
    try:
        return float(check["figures"]["power_mw"]["value"]) / 1000
    except (KeyError, TypeError, ValueError):
        raise Failed("%s: no power_mw in the power check" % report)


def tile_power(folder, tiles):
    """Each tile's power in the top's run; a top run that found no tile run gives them none."""
    path = folder / "power" / "instances.tsv"
    if not path.exists():
        raise Failed("no power by instance %s" % path)
    watts = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if not header or header[0] != "instance" or "total_w" not in header:
            raise Failed("%s has no instance and total_w columns" % path)
        column = header.index("total_w")
        for number, row in enumerate(reader, 2):
            if row and row[0] in tiles:
                try:
                    watts[row[0]] = float(row[column])
                except (IndexError, ValueError):
                    raise Failed("%s line %d unparsed: %s" % (path, number, "\t".join(row)))
    # A tile's power set in the configuration (power.macro_mw) reaches only
    # the drop analysis, which lists each instance's watts in its script.
    script = folder / "ir" / "VDD.tcl"
    if script.exists():
        for name, value in re.findall(r'"(u_tile\d+)" "([-\d.e+]+)"', script.read_text()):
            if name in tiles and watts.get(name, 0.0) <= 0.0:
                watts[name] = float(value)
    unpowered = [name for name in tiles if watts.get(name, 0.0) <= 0.0]
    if unpowered:
        raise Failed("the top's ir run gave %s no power, so the drop at their pins is not the workload's "
                     "(is the tile's own sign-off run missing?)" % ", ".join(unpowered))
    return watts


def drop(rail, voltage, supply):
    return supply - voltage if RAILS[rail] == "power" else voltage


def tile_instances(top_def):
    if not top_def.exists():
        raise Failed("no top layout %s" % top_def)
    text = top_def.read_text()
    names = re.findall(r"^\s*- (\S+) vlsu_tile\b", text, re.M)
    if not names:
        raise Failed("%s places no vlsu_tile" % top_def)
    return names


def picture(rows, rail, supply, scale, title, path):
    """A map of the drop at 1.25 times full load, worst value per pixel, blue to red."""
    xs = [row[2] for row in rows]
    ys = [row[3] for row in rows]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    width = 160
    height = max(1, round(width * (y1 - y0) / (x1 - x0))) if x1 > x0 else width
    grid = [[None] * width for _ in range(height)]
    worst = 0.0
    for _, _, x, y, voltage in rows:
        value = scale * drop(rail, voltage, supply)
        column = min(width - 1, int((x - x0) / (x1 - x0 or 1) * width))
        line = min(height - 1, int((y1 - y) / (y1 - y0 or 1) * height))
        if grid[line][column] is None or value > grid[line][column]:
            grid[line][column] = value
        worst = max(worst, value)
    pixels = bytearray()
    for line in grid:
        for value in line:
            if value is None:
                pixels += b"\x20\x20\x20"
                continue
            share = value / worst if worst > 0 else 0.0
            pixels += bytes((int(255 * share), int(255 * (1 - abs(2 * share - 1))), int(255 * (1 - share))))
    raw = path.with_suffix(".ppm")
    raw.write_bytes(b"P6 %d %d 255\n" % (width, height) + bytes(pixels))
    status = subprocess.run(["/usr/bin/convert", str(raw), "-strip", "-set", "comment",
                             "generated by scripts/ir_levels.py: %s, %s drop at %.2f times the workload, "
                             "worst %.2f mV" % (title, rail, scale, 1000 * worst), "-scale", "200%", "-colors", "64", str(path)],
                            capture_output=True, text=True)
    raw.unlink()
    if status.returncode != 0:
        raise Failed("picture %s: %s" % (path, status.stderr.strip()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", type=Path, required=True, help="the tile's sign-off folder after an ir run")
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off folder after an ir run")
    parser.add_argument("--top-def", type=Path, required=True, help="the top's routed DEF, for the tiles' names")
    parser.add_argument("--scale", type=float, default=1.25, help="target load over the workload's")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, per rail")
    parser.add_argument("--pictures", type=Path, help="folder for the maps of both levels")
    arguments = parser.parse_args()

    try:
        tile = read_level(arguments.tile)
        top = read_level(arguments.top)
        tiles = tile_instances(arguments.top_def)
        watts = tile_power(arguments.top, tiles)
        # A fixed figure in the top's configuration would leave the drop at
        # an old power while the tile changes, so both must agree.
        measured = measured_power(arguments.tile)
        apart = {name: value for name, value in watts.items() if abs(value - measured) > 1e-3 * measured}
        if apart:
            figures = sorted({"%.3f" % (1000 * value) for value in apart.values()})
            raise Failed("the top's ir run gave %d of its %d tiles %s mW, and the tile's own sign-off measured "
                         "%.3f mW; a fixed power.macro_mw in the top's configuration?"
                         % (len(apart), len(tiles), " or ".join(figures), 1000 * measured))
        results = {}
        for rail in RAILS:
            supply = top["rails"][rail]["supply"] or tile["rails"][rail]["supply"]
            if supply is None or abs(supply - (tile["rails"][rail]["supply"] or supply)) > 0.005:
                raise Failed("%s: the levels' supplies differ or are unknown" % rail)
            rows = read_voltages(arguments.top, rail)
            pins = [(row[0], drop(rail, row[4], supply)) for row in rows if row[0] in tiles and row[1] == rail]
            if {name for name, _ in pins} != set(tiles):
                raise Failed("%s: the top's map lacks the pins of %s" % (
                    rail, ", ".join(sorted(set(tiles) - {name for name, _ in pins}))))
            instance, at_pins = max(pins, key=lambda pin: pin[1])
            inside = tile["rails"][rail]["millivolts"] / 1000
            spine = top["rails"][rail]["millivolts"] / 1000
            worst = max(inside + at_pins, spine)
            results[rail] = {"supply_v": supply, "tile_mw": 1000 * watts[instance], "tile_mv": 1000 * inside, "top_at_tile_pins_mv": 1000 * at_pins,
                             "worst_tile": instance, "top_worst_mv": 1000 * spine,
                             "percent": 100 * arguments.scale * worst / supply}
            if arguments.pictures:
                arguments.pictures.mkdir(parents=True, exist_ok=True)
                picture(rows, rail, supply, arguments.scale, "vlsu_top", arguments.pictures / ("vlsu_top_%s.png" % rail))
                picture(read_voltages(arguments.tile, rail), rail, supply, arguments.scale, "vlsu_tile",
                        arguments.pictures / ("vlsu_tile_%s.png" % rail))
    except Failed as error:
        print("FAIL ir_drop_levels: %s" % error)
        return 1

    failed = False
    for rail, result in results.items():
        passed = result["percent"] <= arguments.limit
        failed |= not passed
        print("%s ir_drop_levels %s: %.2f%% at %.2f times the workload (tile %.2f mV inside, plus %.2f mV from the "
              "bumps to the pins of %s at %.3f mW, the tile's own sign-off's figure; the top's own worst %.2f mV), "
              "limit at most %.1f%%"
              % ("PASS" if passed else "FAIL", rail, result["percent"], arguments.scale, result["tile_mv"],
                 result["top_at_tile_pins_mv"], result["worst_tile"], result["tile_mw"], result["top_worst_mv"],
                 arguments.limit))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
