#!/usr/bin/env python3
"""Utilization of the routed tile against its target, to the whole percent in which the target is given."""

import argparse
import os
import re
import sys
from pathlib import Path

from check_floorplan import NOT_COUNTED, BadInput, read_lefs, read_text

ROOT = Path(__file__).resolve().parent.parent


def settings():
    values = {}
    for name, value in re.findall(r"^set (\w+) ([-\d.]+)\s*$", read_text(ROOT / "flow/common.tcl"), re.M):
        values[name] = float(value)
    wanted = ("tile_utilization",)
    missing = [name for name in wanted if name not in values]
    if missing:
        raise BadInput(f"flow/common.tcl sets no {', '.join(missing)}")
    return values


def read_layout(path):
    text = read_text(path)
    if not text.rstrip().endswith("END DESIGN"):
        raise BadInput(f"{path} is cut short")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not components:
        raise BadInput(f"{path} has no units, die area or components")
    scale = float(units[1])
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())

    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        found = re.fullmatch(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", line)
        if not found:
            raise BadInput(f"unparsed row: {line}")
        rows.append((int(found[1]) / scale, int(found[2]) / scale, int(found[3]) * int(found[4]) / scale))
    if not rows:
        raise BadInput(f"{path} has no rows")

    masters = []
    for entry in components[2].split(";"):
        if not entry.strip():
            continue
        found = re.match(r"\s*- (\S+) (\S+)", entry)
        if not found:
            raise BadInput(f"unparsed component: {entry.strip()[:100]}")
        masters.append(found[2])
    if len(masters) != int(components[1]):
        raise BadInput(f"{path} declares {components[1]} components and lists {len(masters)}")
    return (x1 - x0, y1 - y0), rows, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the routed tile's DEF")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    options = parser.parse_args()

    try:
        values = settings()
        _, sizes = read_lefs(options.platform)
        die, rows, masters = read_layout(options.def_file)
    except BadInput as error:
        print(f"FAIL tile_utilization: {error}")
        return 1

    unknown = sorted({master for master in masters if master not in sizes})
    if unknown:
        print(f"FAIL tile_utilization: cells with no LEF size: {', '.join(unknown[:5])}")
        return 1

    # core from the rows, cells without fill and decap
    core_x0 = min(row[0] for row in rows)
    core_x1 = max(row[0] + row[2] for row in rows)
    heights = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.27
    core = (core_x1 - core_x0) * (heights[-1] + row_height - heights[0])
    counted = [master for master in masters if not NOT_COUNTED.match(master)]
    area = sum(sizes[master] for master in counted)
    share = 100 * area / core

    # The target is a whole percent, and neighbouring outlines on the grid lie
    # about a point apart, so the routed tile must round to it.
    target = 100 * values["tile_utilization"]
    low, high = target - 0.5, target + 0.5
    taps = sum(master.startswith("TAPCELL") for master in counted)
    passed = low <= share < high
    print(f"{'PASS' if passed else 'FAIL'} tile_utilization vlsu_tile: {share:.2f}% "
          f"({area:.1f} um2 of {len(counted)} cells, {taps} taps among them, "
          f"{len(masters) - len(counted)} fill and decap left out, over {core:.1f} um2 of core, "
          f"die {die[0]:.3f} x {die[1]:.3f} um), limit {low:.2f} to {high:.2f}% (the target of {target:.0f}% to the whole percent)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
