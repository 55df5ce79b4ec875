#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC drew over several runs of one level, and what each run found."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
STOCK = re.compile(r"(\d+) markers lie in (\d+) rules that stock blocks break too")


class Failed(Exception):
    pass


def window_place(path, die):
    """Column and row of a window's GDS in the die's grid.

    A window's file holds every shape that touches it, so rails and straps
    run on past it. The boxes of the layers that cover a whole window
    overlap only over the window itself, and its centre names the grid cell.
    Sparse layers (markers, labels) cover less and are left out.
    """
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failed("%s has %d top cells" % (path, len(tops)))
    top = tops[0]
    whole = top.dbbox()
    if die is None:
        die = (whole.left, whole.bottom, whole.right, whole.top)
    elif (whole.left, whole.bottom, whole.right, whole.top) != die:
        raise Failed("%s spans %s, not the die of the other windows" % (path, whole))

    columns, rows = grid(die)
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows

    left, bottom, right, upper = die
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or (box.left, box.bottom, box.right, box.top) == die:
            continue
        if box.width() < 0.9 * width or box.height() < 0.9 * height:
            continue
        left, bottom = max(left, box.left), max(bottom, box.bottom)
        right, upper = min(right, box.right), min(upper, box.top)
    if right <= left or upper <= bottom or (left, bottom, right, upper) == die:
        raise Failed("%s: the layers' boxes give no window" % path)

    x = (left + right) / 2 - die[0]
    y = (bottom + upper) / 2 - die[1]
    column, row = int(x // width), int(y // height)
    # The overlap is the window and a margin of under a micron, so its centre
    # lies well inside its cell; one near a cell's edge is not trusted.
    if min(x - column * width, (column + 1) * width - x, y - row * height, (row + 1) * height - y) < 1.0:
        raise Failed("%s: centre (%.3f, %.3f) lies on the edge of a window" % (path, x, y))
    return die, (column, row)


def grid(die):
    return math.ceil((die[2] - die[0]) / WINDOW_UM - 1e-9), math.ceil((die[3] - die[1]) / WINDOW_UM - 1e-9)


def read_draw(folder):
    report = folder / "report.json"
    if not report.exists():
        raise Failed("no sign-off report %s" % report)
    data = json.loads(report.read_text())
    check = data.get("checks", {}).get("drc")
    if not check or check.get("status") not in ("pass", "fail"):
        raise Failed("%s: no drc check that ran to an answer" % report)
    notes = " ".join(check.get("notes", []))
    drawn = NOTE.search(notes)
    if not drawn:
        raise Failed("%s: no count of the windows drawn in the drc notes" % report)
    figures = check.get("figures", {})
    try:
        judged = int(figures["drc_violations"]["value"])
        stock = int(figures["drc_stock_markers"]["value"])
    except (KeyError, TypeError, ValueError):
        raise Failed("%s: no drc_violations or drc_stock_markers" % report)
    rules = STOCK.search(notes)
    if stock and not rules:
        raise Failed("%s: %d stock markers but no count of their rules" % (report, stock))
    failed_items = [item["name"] for item in check.get("items", []) if item.get("status") != "pass"]
    return {"status": check["status"], "count": int(drawn[1]), "windows": int(drawn[2]), "judged": judged,
            "stock": stock, "stock_rules": int(rules[2]) if rules else 0, "failed": failed_items}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--draw", action="append", required=True, metavar="NAME=FOLDER",
                        help="a sign-off output folder with a drc run, the release run's first")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        die = None
        seen = set()
        rows = []
        for entry in arguments.draw:
            name, _, folder = entry.partition("=")
            folder = Path(folder)
            draw = read_draw(folder)
            files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.name)))
            if len(files) != draw["count"]:
                raise Failed("%s: %d window files for %d windows drawn" % (folder, len(files), draw["count"]))
            places = set()
            for path in files:
                die, place = window_place(path, die)
                if place in places:
                    raise Failed("%s: two windows at column %d, row %d" % (folder, *place))
                places.add(place)
            columns, rows_of_die = grid(die)
            if columns * rows_of_die != draw["windows"]:
                raise Failed("%s: a grid of %d x %d windows, the report counts %d"
                             % (folder, columns, rows_of_die, draw["windows"]))
            new = places - seen
            seen |= places
            rows.append([name, draw, len(new), len(seen)])
    except Failed as error:
        print("FAIL drc_draws %s: %s" % (arguments.level, error))
        return 1

    total = columns * rows_of_die
    lines = ["# generated by scripts/drc_draws.py",
             "%s: die %.3f x %.3f um, %d windows (%d x %d)" % (arguments.level, die[2] - die[0], die[3] - die[1],
                                                             total, columns, rows_of_die),
             "",
             "%-10s %8s %6s %10s %8s %14s %7s" % ("draw", "windows", "new", "so far", "judged", "stock (rules)",
                                                  "status")]
    failed = False
    for name, draw, new, so_far in rows:
        lines.append("%-10s %8d %6d %10s %8d %14s %7s" % (name, draw["count"], new, "%d (%.0f%%)" % (so_far, 100.0 * so_far / total),
                                                          draw["judged"], "%d (%d)" % (draw["stock"], draw["stock_rules"]),
                                                          draw["status"]))
        failed |= draw["status"] != "pass" or draw["judged"] > 0
    lines += ["", "%d of %d windows drawn over %d draws, %d never drawn" % (len(seen), total, len(rows), total - len(seen))]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    print("%s drc_draws %s: %d of %d windows drawn, %s" % ("FAIL" if failed else "PASS", arguments.level, len(seen), total,
                                                         "a draw found markers or failed" if failed else "no judged marker"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
