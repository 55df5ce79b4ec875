#!/usr/bin/env python3
"""Cell, register, clock-gating and threshold-flavour figures of a mapped netlist."""

import argparse
import collections
import gzip
import json
import re
import sys


class BadInput(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise BadInput(f"cannot read {path}: {error.strerror}")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        with open_text(path) as text:
            for line in text:
                if found := re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line):
                    cell = cells.setdefault(found[1], {"area": 0.0, "pins": {}, "functions": {}, "kind": "logic", "clock": None})
                    pin = None
                elif cell is None:
                    continue
                elif found := re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line):
                    cell["area"] = float(found[1])
                elif found := re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line):
                    pin = found[1]
                elif found := re.match(r"\s*direction\s*:\s*\"?(\w+)", line):
                    if pin:
                        cell["pins"][pin] = found[1]
                elif found := re.match(r'\s*function\s*:\s*"([^"]*)"', line):
                    if pin:
                        cell["functions"][pin] = found[1].replace(" ", "")
                elif re.match(r"\s*(ff|ff_bank)\s*\(", line):
                    cell["kind"] = "flop"
                elif re.match(r"\s*latch\s*\(", line):
                    cell["kind"] = "latch"
                elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell["kind"] = "clock_gate"
                elif found := re.match(r'\s*clocked_on\s*:\s*"!?\(?(\w+)', line):
                    cell["clock"] = found[1]
    if not cells:
        raise BadInput("no cells in the Liberty files")
    for cell in cells.values():
        inputs = [pin for pin, way in cell["pins"].items() if way == "input"]
        outputs = [pin for pin, way in cell["pins"].items() if way == "output"]
        if cell["kind"] == "logic" and len(inputs) == 1 and len(outputs) == 1:
            function = cell["functions"].get(outputs[0], "").strip("()")
            if function in (inputs[0], f"!{inputs[0]}"):
                cell["kind"] = "buffer"
    return cells


def read_netlist(path, top):
    with open_text(path) as text:
        source = re.sub(r"/\*.*?\*/", " ", text.read(), flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", source, re.S):
        modules[found[1]] = found[2]
    if top not in modules:
        raise BadInput(f"{path} has no module {top}")
    body = modules[top]
    name = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    instances = []
    declarations = ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri")
    statements = body.split(";")
    for index, statement in enumerate(statements):
        words = statement.split()
        if not words or (index == 0 and statement.lstrip().startswith("(")) or words[0] in declarations:
            continue
        found = re.fullmatch(rf"\s*({name})\s+({name})\s*\((.*)\)\s*", statement, re.S)
        if not found:
            raise BadInput(f"unparsed statement in {top}: {' '.join(words)[:120]}")
        kind, instance, pins = found[1], found[2], found[3]
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            connections[pin[1]] = pin[2].strip()
        instances.append((kind, instance.lstrip("\\"), connections))
    aliases = {}
    for found in re.finditer(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", body):
        aliases[found[1].strip()] = found[2].strip()
    if not instances:
        raise BadInput(f"module {top} in {path} has no instances")
    return instances, aliases


def flavour(cell):
    for suffix, label in (("_SL", "SLVT"), ("_SRAM", "SRAM"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return label
    return "other"


def figures(cells, instances, aliases, blocks, clock_pin="clk"):
    # Taps and fill have no Liberty view and no pins in a layout's netlist.
    physical = collections.Counter(kind for kind, _, connections in instances
                                   if kind not in cells and kind not in blocks and not connections)
    instances = [entry for entry in instances if entry[0] not in physical]
    drivers = {}
    for kind, instance, connections in instances:
        if kind not in cells:
            if kind not in blocks:
                raise BadInput(f"cell {kind} of {instance} is in no Liberty file and not a named block")
            continue
        for pin, net in connections.items():
            if cells[kind]["pins"].get(pin) == "output" and net:
                drivers[net] = (kind, connections)

    def gate_of(net):
        for _ in range(64):
            net = aliases.get(net, net)
            if net not in drivers:
                return None
            kind, connections = drivers[net]
            role = cells[kind]["kind"]
            if role == "clock_gate":
                return connections
            if role != "buffer":
                return None
            source = [pin for pin, way in cells[kind]["pins"].items() if way == "input"][0]
            net = connections.get(source, "")
        return None

    def gated(net):
        return gate_of(net) is not None

    outputs_of_gates = {pin for cell in cells.values() if cell["kind"] == "clock_gate"
                        for pin, way in cell["pins"].items() if way == "output"}

    usage = collections.Counter()
    flops = gated_flops = 0
    for kind, instance, connections in instances:
        if kind in blocks:
            continue
        usage[kind] += 1
        if cells[kind]["kind"] == "flop":
            flops += 1
            clock = cells[kind]["clock"]
            if clock is None or clock not in connections:
                raise BadInput(f"register {instance} has no clock connection")
            gated_flops += gated(connections[clock])
    total = sum(usage.values())
    by_flavour = collections.Counter()
    for kind, count in usage.items():
        by_flavour[flavour(kind)] += count
    # each block's clock pin behind a gate of its own, which clocks nothing else
    loads = collections.defaultdict(list)
    for kind, instance, connections in instances:
        for pin, net in connections.items():
            if kind in blocks or cells[kind]["pins"].get(pin) == "input":
                loads[net].append((kind, instance, pin, connections))

    def ends(net):
        found = []
        queue = [net]
        while queue:
            net = queue.pop()
            for kind, instance, pin, connections in loads.get(net, []) + loads.get(aliases.get(net), []):
                if kind not in blocks and cells[kind]["kind"] == "buffer":
                    queue += [target for name, target in connections.items()
                              if cells[kind]["pins"].get(name) == "output"]
                else:
                    found.append(f"{instance}.{pin}")
        return found

    root_gates = {}
    for kind, instance, connections in instances:
        if kind not in blocks:
            continue
        gate = gate_of(connections.get(clock_pin, ""))
        outputs = [net for pin, net in (gate or {}).items() if pin in outputs_of_gates]
        root_gates[instance] = {"gated": gate is not None,
                                "loads": ends(outputs[0]) if outputs else []}

    return {
        "cells": total,
        "physical": dict(sorted(physical.items())),
        "root_gates": root_gates,
        "area_um2": round(sum(cells[kind]["area"] * count for kind, count in usage.items()), 3),
        "blocks": sum(kind in blocks for kind, _, _ in instances),
        "flops": flops,
        "gated_flops": gated_flops,
        "gated_fraction": gated_flops / flops if flops else 0.0,
        "clock_gates": sum(count for kind, count in usage.items() if cells[kind]["kind"] == "clock_gate"),
        "flavours": dict(sorted(by_flavour.items())),
        "slvt_fraction": by_flavour["SLVT"] / total if total else 0.0,
        "usage": dict(sorted(usage.items())),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file; repeat for each")
    parser.add_argument("--block", action="append", default=[], help="module kept as a block, left out of the counts")
    parser.add_argument("--json", help="also write the figures here")
    parser.add_argument("--min-gated", type=float, help="fail below this fraction of gated registers")
    parser.add_argument("--max-slvt", type=float, help="fail above this fraction of SLVT cells")
    parser.add_argument("--root-gates", action="store_true",
                        help="fail unless each block's clock pin has a clock gate of its own")
    parser.add_argument("--clock-pin", default="clk", help="the blocks' clock pin")
    parser.add_argument("--summary", action="store_true", help="print only one line per check")
    arguments = parser.parse_args()
    try:
        cells = read_liberty(arguments.lib)
        instances, aliases = read_netlist(arguments.netlist, arguments.top)
        result = figures(cells, instances, aliases, set(arguments.block), arguments.clock_pin)
    except BadInput as error:
        print(f"netlist_figures: {error}", file=sys.stderr)
        if arguments.summary:
            print(f"FAIL netlist_figures {arguments.top}: {error}")
        return 2
    if result["cells"] == 0:
        print("netlist_figures: no library cells in the netlist", file=sys.stderr)
        if arguments.summary:
            print(f"FAIL netlist_figures {arguments.top}: no library cells in {arguments.netlist}")
        return 2

    if arguments.json:
        with open(arguments.json, "w") as out:
            json.dump({key: value for key, value in result.items() if key != "usage"} | {"usage": result["usage"]}, out, indent=1)
    if arguments.summary:
        return summary(arguments, result)

    print(f"{'cell':32} {'count':>8}")
    for kind, count in result["usage"].items():
        print(f"{kind:32} {count:8d}")
    print()
    print(f"cells            {result['cells']}")
    print(f"area_um2         {result['area_um2']}")
    print(f"blocks           {result['blocks']}")
    print(f"flops            {result['flops']}")
    print(f"clock_gates      {result['clock_gates']}")
    print(f"gated_flops      {result['gated_flops']} ({100 * result['gated_fraction']:.1f}%)")
    for label, count in result["flavours"].items():
        print(f"{label:16} {count} ({100 * count / result['cells']:.1f}%)")

    failed = False
    if arguments.min_gated is not None and result["gated_fraction"] < arguments.min_gated:
        print(f"netlist_figures: {100 * result['gated_fraction']:.1f}% of registers are gated, under {100 * arguments.min_gated:.0f}%", file=sys.stderr)
        failed = True
    if arguments.max_slvt is not None and result["slvt_fraction"] > arguments.max_slvt:
        print(f"netlist_figures: {100 * result['slvt_fraction']:.1f}% of cells are SLVT, over {100 * arguments.max_slvt:.0f}%", file=sys.stderr)
        failed = True
    return 1 if failed else 0


def summary(arguments, result):
    level = arguments.top
    failed = 0

    def line(check, passed, text):
        nonlocal failed
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {check} {level}: {text}")

    if arguments.min_gated is not None:
        line("clock_gating", result["flops"] > 0 and result["gated_fraction"] >= arguments.min_gated,
             f"{100 * result['gated_fraction']:.1f}% of {result['flops']} flops behind clock gates, "
             f"limit at least {100 * arguments.min_gated:.0f}%")
    if arguments.max_slvt is not None:
        line("slvt_share", result["slvt_fraction"] <= arguments.max_slvt,
             f"{100 * result['slvt_fraction']:.1f}% of {result['cells']} cells SLVT "
             f"({sum(result['physical'].values())} taps and fill left out), limit at most {100 * arguments.max_slvt:.0f}%")
    if arguments.root_gates:
        gates = result["root_gates"]
        own = [name for name, gate in gates.items() if gate["loads"] == [f"{name}.{arguments.clock_pin}"]]
        shared = {name: gate["loads"][:3] for name, gate in gates.items() if name not in own}
        line("root_gates", gates and not shared,
             f"{len(own)} of {len(gates)} blocks with a root gate of their own on {arguments.clock_pin}"
             + (f"; not so: {shared}" if shared else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
