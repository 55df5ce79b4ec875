#!/usr/bin/env python3
"""Power of the top's own cells, each tile and the block in every power run of the bench, for the hand-off."""

import argparse
import csv
import hashlib
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from power_final import (NAME, PHYSICAL, RUNS, TOP_SCOPE, Failed, build_simulation, fail, plain_names, prepare,
                         read_netlist, rename_parasitics, separate_nets, simulate)
from power_ratios import newest, run, tail

GROUPS = ("sequential", "combinational", "clock")
CORNER = "typical (TT, 0.7 V, 25 C)"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()[:12]


def same_inputs(arguments, work):
    """Whether the given netlists and parasitics become exactly the simulated ones, as the preparation makes them."""
    check = work / "check.spef"
    try:
        for level, netlist, spef in (("vlsu_tile", arguments.tile_netlist, arguments.tile_spef),
                                     ("vlsu_top", arguments.top_netlist, arguments.top_spef)):
            text = PHYSICAL.sub("", read_netlist(netlist, level))
            text, renamed = plain_names(text, set(NAME.findall(text)))
            text, nets = separate_nets(text)
            if text != (work / "src" / ("%s.v" % level)).read_text():
                return False
            rename_parasitics(spef, check, renamed, nets)
            if digest(check) != digest(work / ("%s.spef" % level)):
                return False
    finally:
        check.unlink(missing_ok=True)
    return True


def level_report(work, name, vcd, tiles, reuse):
    levels = work / "levels"
    outputs = [levels / ("%s.%s" % (name, kind)) for kind in ("levels.tsv", "block.txt", "tiles.txt")] \
        + [work / ("reports/%s.figures.txt" % name)]
    log = work / ("logs/%s.levels.log" % name)
    if reuse and all(path.exists() and path.stat().st_mtime > vcd.stat().st_mtime for path in outputs):
        print("power: %s reported earlier, %s" % (name, log))
    else:
        env = {"POWER_DIR": str(work), "POWER_RUN": name, "POWER_VCD": str(vcd), "POWER_SCOPE": TOP_SCOPE,
               "POWER_TILES": " ".join(tiles), "POWER_LEVELS_DIR": str(levels)}
        status, seconds = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                               "flow/handoff/power_levels.tcl"], log, env)
        missing = [str(path) for path in outputs if not path.exists()]
        if status != 0 or missing:
            print(tail(log))
            fail("%s: the timer stopped (exit %d) without %s" % (name, status, ", ".join(missing) or "an error"))
        print("power: %s reported in %.0f s" % (name, seconds))
    return read_levels(name, outputs[0], outputs[3], tiles)


def read_levels(name, table, figures, tiles):
    result = {"levels": {}, "instances": {}}
    with open(table, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != ["level", "group", "cells", "internal_w", "switching_w", "leakage_w"]:
            fail("%s: %s has not the expected columns" % (name, table))
        for number, row in enumerate(reader, 2):
            try:
                if len(row) == 2 and row[0] in ("clock_cells", "leaf_cells"):
                    result[row[0]] = int(row[1])
                elif len(row) == 6 and row[1] in GROUPS:
                    result["levels"].setdefault(row[0], {})[row[1]] = [int(row[2])] + [float(value) for value in row[3:]]
                else:
                    raise ValueError
            except ValueError:
                fail("%s: %s line %d unparsed: %s" % (name, table, number, "\t".join(row)))
    expected = ["vlsu_top"] + tiles
    if sorted(result["levels"]) != sorted(expected) or any(sorted(groups) != sorted(GROUPS)
                                                           for groups in result["levels"].values()):
        fail("%s: %s lacks a level or a group" % (name, table))
    if not result.get("clock_cells") or not result.get("leaf_cells"):
        fail("%s: %s gives no cell counts" % (name, table))

    for line in figures.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("total_w", "leakage_w", "pins", "annotated"):
            result[words[0]] = float(words[1])
        elif len(words) == 3 and words[0] == "instance":
            result["instances"][words[1]] = float(words[2])
        else:
            fail("%s: unparsed line in %s: %s" % (name, figures, line))
    if "total_w" not in result or not result.get("pins") or set(result["instances"]) != set(tiles):
        fail("%s: %s lacks the total, the pins or a tile" % (name, figures))

    # The groups are summed cell by cell, so they must give the timer's own totals.
    block = sum(sum(values[1:]) for groups in result["levels"].values() for values in groups.values())
    if abs(block - result["total_w"]) > 1e-3 * result["total_w"]:
        fail("%s: the levels add up to %.6f W, the timer's total is %.6f W" % (name, block, result["total_w"]))
    for tile in tiles:
        summed = sum(sum(values[1:]) for values in result["levels"][tile].values())
        if abs(summed - result["instances"][tile]) > 1e-3 * result["instances"][tile]:
            fail("%s: %s adds up to %.6f W, the timer gives %.6f W" % (name, tile, summed, result["instances"][tile]))
    result["annotated_pct"] = 100.0 * result["annotated"] / result["pins"]
    return result


def figures(groups):
    """Internal, switching and leakage of the cells outside the clock network, the clock network, and the sum, in mW."""
    rest = [1e3 * sum(groups[group][index] for group in GROUPS if group != "clock") for index in (1, 2, 3)]
    clock = 1e3 * sum(groups["clock"][1:])
    return rest + [clock, sum(rest) + clock]


def add(total, groups):
    for group in GROUPS:
        values = total.setdefault(group, [0, 0.0, 0.0, 0.0])
        total[group] = [a + b for a, b in zip(values, groups[group])]
    return total


def group_table(title, groups):
    lines = [title, "%-15s %7s %12s %12s %12s %12s" % ("group", "cells", "internal", "switching", "leakage", "total mW")]
    total = [0, 0.0, 0.0, 0.0]
    for group in GROUPS:
        count, internal, switching, leakage = groups[group]
        total = [a + b for a, b in zip(total, groups[group])]
        lines.append("%-15s %7d %12.4f %12.4f %12.4f %12.4f" % (group, count, 1e3 * internal, 1e3 * switching,
                                                                1e3 * leakage, 1e3 * (internal + switching + leakage)))
    lines.append("%-15s %7d %12.4f %12.4f %12.4f %12.4f" % ("total", total[0], 1e3 * total[1], 1e3 * total[2],
                                                            1e3 * total[3], 1e3 * sum(total[1:])))
    return "\n".join(lines) + "\n"


def write_reports(out, work, name, result, tiles, heading):
    window = RUNS[name]
    head = ("%s\nbench run %s, activity from %.0f to %.0f ns of %s, %.1f%% of %d pins annotated, %s corner\n"
            "clock: the %d gates, buffers and inverters between the clk and cfg_clk ports and the registers; "
            "the rest is grouped by cell\n\n"
            % (heading, name, window["from_ns"], window["to_ns"], TOP_SCOPE, result["annotated_pct"],
               result["pins"], CORNER, result["clock_cells"]))
    levels = work / "levels"

    top = result["levels"]["vlsu_top"]
    (out / ("%s_vlsu_top.txt" % name)).write_text(head + group_table("vlsu_top, the top's own cells", top))

    text = head
    for tile in tiles:
        text += group_table("vlsu_tile %s" % tile, result["levels"][tile]) + "\n"
    text += "the timer's report of each instance (W)\n" + (levels / ("%s.tiles.txt" % name)).read_text()
    (out / ("%s_vlsu_tile.txt" % name)).write_text(text)

    block = {}
    for groups in result["levels"].values():
        add(block, groups)
    # The timer's own clock group stays empty, because the clocks are virtual
    # to let the dump set the toggles of the gated clock nets.
    text = head + group_table("block: vlsu_top with its eight tiles", block) \
        + "\nthe timer's report of the block (W), with the clock network among the other groups\n" \
        + (levels / ("%s.block.txt" % name)).read_text()
    (out / ("%s_block.txt" % name)).write_text(text)
    return block


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist", type=Path, required=True)
    parser.add_argument("--tile-spef", type=Path, required=True)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True, help="folder of the reports and summary.txt")
    parser.add_argument("--commit", required=True, help="the commit whose flow made the layouts")
    parser.add_argument("--min-annotated", type=float, default=95.0)
    parser.add_argument("--reuse", action="store_true",
                        help="report on the netlists, dumps and timer reports of an earlier call in the same work folder")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    names = list(RUNS)
    work = arguments.work.resolve()
    for folder in (work / "logs", work / "reports", work / "levels", arguments.out):
        folder.mkdir(parents=True, exist_ok=True)
    try:
        dumps = {name: work / ("%s.vcd" % name) for name in names}
        binary = work / "sim/vlsu_tb"
        if arguments.reuse:
            # The earlier call's netlists are kept as they were simulated, so
            # that every report still names the netlists it came from.
            sources = [work / "src/vlsu_tile.v", work / "src/vlsu_top.v", work / "vlsu_tile.spef", work / "vlsu_top.spef"]
            stale = [str(path) for path in sources + [binary] + list(dumps.values()) if not path.exists()]
            if stale:
                fail("nothing to take from an earlier call: no %s" % ", ".join(stale))
            if not binary.stat().st_mtime > newest(sources[:2]) or \
                    any(dump.stat().st_mtime < binary.stat().st_mtime for dump in dumps.values()):
                fail("the dumps in %s are older than its simulation or its netlists" % work)
            tiles = re.findall(r"^\s*vlsu_tile\s+(\w+)\s*\(", sources[1].read_text(), re.M)
        else:
            tiles = prepare(arguments, work)["tiles"]
            binary = build_simulation(work, arguments.jobs)
            dumps = {name: simulate(binary, work, name) for name in names}
        with ThreadPoolExecutor(max_workers=min(arguments.jobs, len(names))) as pool:
            futures = {name: pool.submit(level_report, work, name, dumps[name], tiles, arguments.reuse)
                       for name in names}
            results = {name: future.result() for name, future in futures.items()}
        thin = ["%s %.1f%%" % (name, result["annotated_pct"]) for name, result in results.items()
                if result["annotated_pct"] < arguments.min_annotated]
        if thin:
            fail("pins annotated from the dump below %.0f%%: %s" % (arguments.min_annotated, ", ".join(thin)))
    except Failed as error:
        print("FAIL power_reports: %s" % error)
        return 1

    simulated = ", ".join("%s %s" % (name, digest(work / name)) for name in
                          ("src/vlsu_top.v", "vlsu_top.spef", "src/vlsu_tile.v", "vlsu_tile.spef"))
    heading = "layouts of commit %s: %s, %s, %s, %s\nsha256 of the simulated netlists and parasitics in %s: %s" % (
        arguments.commit, arguments.top_netlist, arguments.top_spef, arguments.tile_netlist, arguments.tile_spef,
        work, simulated)
    rows = []
    for name in names:
        block = write_reports(arguments.out, work, name, results[name], tiles, heading)
        for level in ["vlsu_top"] + tiles:
            rows.append([name, level] + figures(results[name]["levels"][level]))
        rows.append([name, "block"] + figures(block))

    lines = ["# generated by scripts/power_reports.py from the bench's activity on the final netlists with their "
             "parasitics", "# internal, switching and leakage leave out the clock network, which is its own column",
             "%-11s %-9s %10s %10s %10s %10s %10s  %-26s %s"
             % ("run", "level", "internal", "switching", "leakage", "clock", "total_mw", "corner", "commit")]
    for row in rows:
        lines.append("%-11s %-9s %10.4f %10.4f %10.4f %10.4f %10.4f  %-26s %s" % tuple(row + [CORNER, arguments.commit]))
    lines.insert(2, "# " + heading.replace("\n", "\n# "))
    (arguments.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("#")))

    # Reports taken from an earlier call stay written, but they fail the
    # target when the given netlists are no longer the ones simulated.
    if arguments.reuse and not same_inputs(arguments, work):
        print("FAIL power_reports: the reports describe the netlists and parasitics simulated in %s, "
              "and the given ones differ from them" % work)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
