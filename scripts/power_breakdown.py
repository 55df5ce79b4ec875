#!/usr/bin/env python3
"""Power of the block's units in the bench's idle, one-stream and full-load runs.

Reads the per-cell powers that scripts/power_breakdown.tcl writes for each run
(typical corner, the final netlists of both levels with their extracted
parasitics, the activity of the own power check's simulation) and sorts every
leaf cell into a unit of its level:

- registers and clock gates by their names, which keep the RTL's hierarchy;
- logic by the registers, clock gates and ports that it feeds (a cell that
  feeds several units is shared out evenly among them), and logic that feeds
  only output ports by the units that drive it;
- clock buffers and inverters by the units whose registers they clock, and
  those that clock several units as the level's clock tree.

A tile's figures are the mean of its eight instances. For each unit the
one-stream power is set against its idle power plus a quarter of its increment
from idle to full load, which is what a quarter of the full-load traffic would
cost; units above that are marked.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

RUNS = ("idle", "one_stream", "workload")
TILES = ["u_tile%d" % index for index in range(8)]

TILE_UNITS = [
    (r"u_insert_", "insertion ports"),
    (r"u_window_", "window"),
    (r"u_age_matrix_", "age matrix"),
    (r"u_matcher_", "matcher"),
    (r"g_port_\d+__u_bank_port_", "bank ports"),
    (r"u_completion_", "completion"),
    (r"g_stream_\d+__u_reorder_", "reorder buffers"),
    (r"busy_", "reorder buffers"),
    (r"spare_\d+_", "spare cells"),
]
TOP_UNITS = [
    (r"u_stream\d_u_link_", "command links"),
    (r"u_stream\d_u_generator_", "address generators"),
    (r"u_stream\d_u_pending_", "pending buffers"),
    (r"u_stream\d_u_steering_", "steering"),
    (r"u_stream\d_u_retire_", "retire unit"),
    (r"u_stream\d_u_control_gate_", "stream control gates"),
    (r"u_slice\d_", "slices"),
    (r"u_control_cfg_|u_control_core_|u_registers_", "control port"),
    (r"u_core_reset_sync_|u_cfg_reset_sync_|u_cfg_reset_core_sync_", "reset synchronizers"),
    (r"spare_\d+_", "spare cells"),
]
# the tile's pins, as seen from the top: what drives them belongs to the slices
TILE_PIN_UNIT = {"ins_valid": "slices", "ins_bank": "slices", "ins_addr": "slices", "rst_n": "slices",
                 "clk": "slices", "scan_en": "scan", "scan_in": "scan"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\w+)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|ASYNC_DFF|DHL|DLL)")


class Failed(Exception):
    pass


def cell_outputs(path):
    """Output pins of every library cell, from the simulation's cell models."""
    outputs = {}
    for module, body in re.findall(r"^module (\w+) \((.*?)\);", path.read_text(), re.M | re.S):
        outputs[module] = set(re.findall(r"output wire (\w+)", body))
    if not outputs:
        raise Failed("no cell models in %s" % path)
    return outputs


def read_level(path, module, outputs):
    """Leaf cells of one level with their pins' nets, and the nets' sinks and drivers."""
    text = path.read_text()
    start = re.search(r"^module %s\b" % module, text, re.M)
    if not start:
        raise Failed("no module %s in %s" % (module, path))
    text = text[start.start():]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[[^]]*\]\s*)?([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    cells = {}
    drivers = {}
    sinks = defaultdict(list)
    for ref, name, body in INSTANCE.findall(text):
        if ref in ("module", "wire", "input", "output", "assign"):
            continue
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            nets = [net.strip() for net in expression.strip("{}").split(",") if net.strip()]
            pins[pin] = nets
        cells[name] = (ref, pins)
        if ref in outputs:
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs[ref]:
                        drivers[net] = name
                    else:
                        sinks[net].append((name, pin))
        else:
            # a hardened tile: its pins are endpoints, named by the pin
            for pin, nets in pins.items():
                for net in nets:
                    sinks[net].append((name, pin))
    for assign_to, assign_from in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        sinks[assign_from].append(("port:" + assign_to, "port"))
    return cells, drivers, sinks, ports


def unit_of_name(name, table):
    for pattern, unit in table:
        if re.match(pattern, name):
            return unit
    return None


def attribute(cells, drivers, sinks, ports, outputs, table, clock_flags, level):
    """Share of each leaf cell in each unit: {cell: {unit: fraction}}."""
    named = {}
    for name, (ref, _) in cells.items():
        if ref not in outputs:
            continue
        if SEQUENTIAL.match(ref) or ref.startswith("ICG"):
            unit = unit_of_name(name, table)
            if unit is None and ref.startswith("ICG") and re.match(r"clockgate_", name):
                continue  # a gate that synthesis inferred: by the registers it clocks
            if unit is None:
                raise Failed("%s: register or gate %s (%s) lies in no unit" % (level, name, ref))
            named[name] = unit

    def endpoint_unit(sink, pin):
        if sink.startswith("port:"):
            return "port"
        if sink in named:
            return named[sink]
        ref = cells[sink][0]
        if ref not in outputs:
            base = re.sub(r"\[.*", "", pin)
            return TILE_PIN_UNIT.get(base, "pin repeaters")
        return None

    # logic by what it feeds
    feeds = {}

    def feed(name):
        if name in feeds:
            return feeds[name]
        feeds[name] = frozenset()
        found = set()
        ref, pins = cells[name]
        for pin, nets in pins.items():
            if pin not in outputs[ref]:
                continue
            for net in nets:
                if net in ports and ports[net] == "output":
                    found.add("port")
                for sink, sink_pin in sinks.get(net, []):
                    unit = endpoint_unit(sink, sink_pin)
                    if unit is not None:
                        found.add(unit)
                    else:
                        found |= feed(sink)
        feeds[name] = frozenset(found)
        return feeds[name]

    # logic that only feeds ports, by what drives it
    fed = {}

    def fed_by(name):
        if name in fed:
            return fed[name]
        fed[name] = frozenset()
        found = set()
        ref, pins = cells[name]
        for pin, nets in pins.items():
            if pin in outputs[ref]:
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver is None:
                    continue
                if cells[driver][0] not in outputs:
                    found.add("pin repeaters")
                elif driver in named:
                    found.add(named[driver])
                else:
                    found |= fed_by(driver)
        fed[name] = frozenset(found)
        return fed[name]

    # clock cells by the units that they clock
    clocked = {}

    def clocks(name):
        if name in clocked:
            return clocked[name]
        clocked[name] = frozenset()
        found = set()
        ref, pins = cells[name]
        for pin, nets in pins.items():
            if pin not in outputs[ref]:
                continue
            for net in nets:
                for sink, sink_pin in sinks.get(net, []):
                    if sink in named:
                        found.add(named[sink])
                    elif cells[sink][0] not in outputs:
                        found.add(TILE_PIN_UNIT.get(re.sub(r"\[.*", "", sink_pin), "pin repeaters"))
                    elif clock_flags.get(sink) or cells[sink][0].startswith("ICG"):
                        found |= clocks(sink)
        clocked[name] = frozenset(found)
        return clocked[name]

    sys.setrecursionlimit(100000)
    shares = {}
    for name, (ref, _) in cells.items():
        if ref not in outputs:
            continue
        if name in named:
            unit = named[name]
            shares[name] = {unit + (" clock" if ref.startswith("ICG") else ""): 1.0}
        elif clock_flags.get(name) or ref.startswith("ICG"):
            units = clocks(name)
            shares[name] = {(next(iter(units)) + " clock") if len(units) == 1 else "clock tree": 1.0}
        else:
            units = set(feed(name)) - {"port"}
            if not units:
                units = set(fed_by(name))
            if not units:
                units = {"ports and ties"}
            shares[name] = {unit: 1.0 / len(units) for unit in units}
    return shares


def read_cells(path):
    if not path.exists():
        raise Failed("no per-cell powers %s" % path)
    powers = {}
    flags = {}
    with open(path) as reading:
        rows = csv.reader(reading, delimiter="\t")
        header = next(rows)
        if header != ["cell", "ref", "clock", "internal_w", "switching_w", "leakage_w"]:
            raise Failed("unexpected header in %s" % path)
        for row in rows:
            if len(row) != 6:
                raise Failed("unparsed line in %s: %s" % (path, row))
            powers[row[0]] = tuple(float(value) for value in row[3:])
            flags[row[0]] = row[2] == "1"
    return powers, flags


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True,
                        help="the own power check's folder, with src/ and cells.v")
    parser.add_argument("--reports", type=Path, required=True, help="folder with RUN.cells.tsv of each run")
    parser.add_argument("--output", type=Path, required=True, help="table to write (text)")
    parser.add_argument("--csv", type=Path, help="the same figures as CSV")
    arguments = parser.parse_args()

    try:
        outputs = cell_outputs(arguments.work / "cells.v")
        levels = {
            "vlsu_tile": read_level(arguments.work / "src/vlsu_tile.v", "vlsu_tile", outputs),
            "vlsu_top": read_level(arguments.work / "src/vlsu_top.v", "vlsu_top", outputs),
        }
        powers = {}
        flags = {}
        for run in RUNS:
            powers[run], run_flags = read_cells(arguments.reports / ("%s.cells.tsv" % run))
            flags.update(run_flags)
        # the tile's clock flags, from its first instance
        tile_flags = {name.split("/", 1)[1]: flag for name, flag in flags.items() if name.startswith("u_tile0/")}
        top_flags = {name: flag for name, flag in flags.items() if "/" not in name}
        shares = {
            "vlsu_tile": attribute(*levels["vlsu_tile"], outputs, TILE_UNITS, tile_flags, "vlsu_tile"),
            "vlsu_top": attribute(*levels["vlsu_top"], outputs, TOP_UNITS, top_flags, "vlsu_top"),
        }
        # (level, unit) -> run -> [internal, switching, leakage]
        sums = defaultdict(lambda: {run: [0.0, 0.0, 0.0] for run in RUNS})
        totals = {run: 0.0 for run in RUNS}
        for run in RUNS:
            seen = 0
            for name, power in powers[run].items():
                totals[run] += sum(power)
                if "/" in name:
                    tile, leaf = name.split("/", 1)
                    if tile not in TILES:
                        raise Failed("cell %s lies in no level" % name)
                    level, leaf_name, weight = "vlsu_tile", leaf, 1.0 / len(TILES)
                else:
                    level, leaf_name, weight = "vlsu_top", name, 1.0
                share = shares[level].get(leaf_name)
                if share is None:
                    raise Failed("%s: cell %s is not in the netlist of %s" % (run, name, level))
                for unit, fraction in share.items():
                    for index in range(3):
                        sums[(level, unit)][run][index] += power[index] * fraction * weight
                seen += 1
            expected = sum(len(s) for s in (shares["vlsu_tile"],)) * len(TILES) + len(shares["vlsu_top"])
            if seen != expected:
                raise Failed("%s: %d cells with a power, %d in the netlists" % (run, seen, expected))
    except Failed as error:
        print("FAIL power_breakdown: %s" % error)
        return 1

    lines = []
    rows = []
    lines.append("Power by unit, typical corner, final netlists with extracted parasitics; a tile's figures")
    lines.append("are the mean of its eight instances. expected = idle + (full - idle) / 4; over = one-stream")
    lines.append("power above that, in uW. Clock rows hold each unit's clock gates and the buffers that clock")
    lines.append("only that unit; 'clock tree' the buffers that clock several units.")
    lines.append("")
    header = "%-9s %-30s %10s %10s %10s %10s %10s %8s" % ("level", "unit", "idle_uw", "one_uw", "full_uw",
                                                             "expect_uw", "over_uw", "one/full")
    lines.append(header)
    for level in ("vlsu_tile", "vlsu_top"):
        units = sorted({unit for (lvl, unit) in sums if lvl == level},
                       key=lambda unit: -sum(sums[(level, unit)]["workload"]))
        level_sum = {run: 0.0 for run in RUNS}
        for unit in units:
            figures = {run: sum(sums[(level, unit)][run]) * 1e6 for run in RUNS}
            for run in RUNS:
                level_sum[run] += figures[run]
            expected = figures["idle"] + (figures["workload"] - figures["idle"]) / 4.0
            over = figures["one_stream"] - expected
            ratio = figures["one_stream"] / figures["workload"] if figures["workload"] else 0.0
            lines.append("%-9s %-30s %10.1f %10.1f %10.1f %10.1f %10.1f %7.1f%%%s"
                         % (level, unit, figures["idle"], figures["one_stream"], figures["workload"], expected,
                            over, 100 * ratio, "  over" if over > 0.05 * max(figures["workload"], 1e-9) else ""))
            rows.append([level, unit] + ["%.3f" % figures[run] for run in RUNS]
                        + ["%.3f" % (sums[(level, unit)][run][index] * 1e6) for run in RUNS for index in range(3)])
        lines.append("%-9s %-30s %10.1f %10.1f %10.1f" % (level, "sum", level_sum["idle"], level_sum["one_stream"],
                                                          level_sum["workload"]))
        lines.append("")
    lines.append("block totals (mW): " + ", ".join("%s %.3f" % (run, totals[run] * 1e3) for run in RUNS))
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as writing:
            out = csv.writer(writing)
            out.writerow(["level", "unit"] + ["%s_uw" % run for run in RUNS]
                         + ["%s_%s_uw" % (run, kind) for run in RUNS for kind in ("internal", "switching", "leakage")])
            out.writerows(rows)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
