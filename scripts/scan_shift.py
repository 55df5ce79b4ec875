#!/usr/bin/env python3
"""Prepares a scan shift run of a laid-out netlist against the chains that its DEF holds."""

import argparse
import glob
import os
import re
import sys
from pathlib import Path

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PHYSICAL_ONLY = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w* \S+ \(\);$")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")
FLAVOURS = ("R", "L", "SL")
CLOCK_TO_OUTPUT_NS = 0.05


class BadInput(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise BadInput(f"cannot read {path}: {error.strerror}")


def def_name(text):
    return text.replace("\\", "")


def verilog_name(name):
    return name if SIMPLE_NAME.fullmatch(name) else f"\\{name} "


def read_def(path):
    text = read_text(path)
    components = {}
    nets = {}
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise BadInput(f"{path} has no COMPONENTS")
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", match[1], re.M):
        components[def_name(name)] = master
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not match:
        raise BadInput(f"{path} has no NETS")
    for entry in re.split(r";\s*\n", match[1]):
        name = re.search(r"^\s*- (\S+)", entry)
        if name:
            ends = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
            nets[def_name(name[1])] = [(def_name(inst), def_name(pin)) for inst, pin in ends]
    return components, nets


def trace_chains(components, nets, chains, blocks):
    """Each chain as (flops, inversions up to each flop's QN, inversions up to the scan output).

    A flop is a tuple of instance names from this level down. A chain that
    enters a hardened block at its scan_in[k] follows the block's own chain k.
    """
    where = {}
    for net, ends in nets.items():
        for end in ends:
            where[end] = net

    def next_ends(net, inverted):
        found, seen, queue = [], set(), [(net, inverted)]
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                master = components.get(inst, "")
                if inst == "PIN" and pin.startswith("scan_out["):
                    found.append((inst, pin, parity))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    found.append((inst, pin, parity))
                elif master in blocks and pin.startswith("scan_in["):
                    found.append((inst, pin, parity))
                elif pin == "A" and REPEATER.match(master) and (inst, "Y") in where:
                    queue.append((where[(inst, "Y")], parity ^ bool(INVERTER.match(master))))
        return found

    traced = {}
    on_chains = set()
    for chain in chains:
        start = f"scan_in[{chain}]"
        net = where.get(("PIN", start))
        if net is None:
            raise BadInput(f"{start} is not connected in the DEF")
        flops, parities, parity = [], [], 0
        while True:
            ends = next_ends(net, parity)
            after = "/".join(flops[-1]) if flops else start
            if len(ends) != 1:
                raise BadInput(f"chain {chain} forks or breaks after {after}: {len(ends)} next stages")
            inst, pin, parity = ends[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    raise BadInput(f"chain {chain} ends on {pin}")
                break
            if (inst, pin) in on_chains:
                raise BadInput(f"chain {chain} reaches {inst} {pin} a second time")
            on_chains.add((inst, pin))
            if components[inst] in blocks:
                index = int(pin[len("scan_in["):-1])
                inner_flops, inner_parities, inner_parity = blocks[components[inst]](index)
                flops += [(inst,) + flop for flop in inner_flops]
                parities += [parity ^ inner for inner in inner_parities]
                parity ^= inner_parity
                net = where.get((inst, f"scan_out[{index}]"))
                if net is None:
                    raise BadInput(f"chain {chain} stops at {inst}, whose scan_out[{index}] is open")
                continue
            parity ^= 1
            flops.append((inst,))
            parities.append(parity)
            net = where.get((inst, "QN"))
            if net is None:
                raise BadInput(f"chain {chain} stops at {inst}, whose QN is open")
        traced[chain] = (flops, parities, parity)
    return traced, on_chains


def block_chains(stem):
    """The chains of a hardened block, traced in its own DEF as they are asked for."""
    components, nets = read_def(f"{stem}.def")
    traced = {}

    def chain(index):
        if index not in traced:
            traced[index] = trace_chains(components, nets, [index], {})[0][index]
        return traced[index]
    return chain


def module_ports(text, module):
    match = re.search(rf"^module {module}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise BadInput(f"no module {module}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              match[2], re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    return ports


def strip_physical(text):
    return "".join(line for line in text.splitlines(keepends=True) if not PHYSICAL_ONLY.match(line))


def rewire(text, flop, source):
    """The SI of one flop moved onto the net that feeds the SI of another."""
    def pin_net(inst, pin):
        start = text.find(f" {verilog_name(inst)} (")
        if start < 0:
            start = text.find(f" {verilog_name(inst)}(")
        if start < 0:
            raise BadInput(f"no instance {inst} in the netlist")
        end = text.find(";", start)
        match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
        if not match:
            raise BadInput(f"{inst} has no {pin} connection")
        return start + match.start(1), start + match.end(1), match[1]

    _, _, net = pin_net(source, "SI")
    first, last, old = pin_net(flop, "SI")
    print(f"scan_shift: {flop} SI moved from {old} to {net}")
    return text[:first] + net + text[last:]


def cell_models(platform, out):
    """The kit's models once for each flavour, with a delay on every sequential output."""
    sources = sorted(glob.glob(f"{platform}/verilog/stdcell/asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise BadInput(f"no ASAP7 cell models under {platform}/verilog/stdcell")
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for source in sources:
        text = read_text(source)
        # The clock tree has no delay here, so each flop's output is held back
        # to keep a bit from passing two flops on one edge, whatever order the
        # simulator takes the events in.
        text = re.sub(r"\bbuf \((QN?), (int_fwire_\w+)\);",
                      rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1, \2);", text)
        for flavour in FLAVOURS:
            path = out / Path(source).name.replace("_RVT_", f"_{flavour}_")
            path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            written.append(path)
    return written


def modelled_cells(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^module (\w+)", read_text(path), re.M))
    return names


def used_cells(text):
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))


def tied_clock_gates(text):
    """Clock gates whose test enable is held low, which close in shift wherever their enable is low."""
    low = set(re.findall(r"^\s*TIELO\w+ \S+\s*\(\.L\(([^()]+)\)\);", text, re.M))
    tied = []
    for name, body in re.findall(r"^\s*ICG\w+ (\S+)\s*\((.*?)\);", text, re.M | re.S):
        enable = re.search(r"\.SE\(([^()]*)\)", body)
        if enable is None or enable[1].strip() in low or enable[1].strip() in ("1'b0", "1'h0"):
            tied.append(name.lstrip("\\"))
    return tied


def wrapper(top, ports, chains, traced, clocks, tie_high):
    count = len(chains)
    width = {name: int(re.match(r"\[(\d+)", spec[1])[1]) + 1 if spec[1] else 1 for name, spec in ports.items()}
    spare = width["scan_in"] - count
    lines = ["module scan_dut (",
             "  input clk,",
             "  input scan_en,",
             f"  input [{count - 1}:0] scan_in,",
             f"  output [{count - 1}:0] scan_out,",
             f"  output [{sum(len(flops) for flops, _, _ in traced.values()) - 1}:0] probe",
             ");", ""]
    if spare:
        lines += [f"  wire [{width['scan_out'] - 1}:0] all_scan_out;",
                  f"  assign scan_out = all_scan_out[{count - 1}:0];"]

    connections = []
    for name, (direction, _) in ports.items():
        if name == "scan_in":
            connections.append(f"    .scan_in({{{spare}'b0, scan_in}})" if spare else "    .scan_in(scan_in)")
        elif name == "scan_out":
            connections.append("    .scan_out(all_scan_out)" if spare else "    .scan_out(scan_out)")
        elif name == "scan_en":
            connections.append("    .scan_en(scan_en)")
        elif name in clocks:
            connections.append(f"    .{name}(clk)")
        elif name in tie_high:
            connections.append(f"    .{name}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines += ["", f"  {top} netlist ("] + [",\n".join(connections)] + ["  );", ""]

    index = 0
    for chain in chains:
        for flop in traced[chain][0]:
            path = ".".join(verilog_name(part) for part in flop)
            lines.append(f"  assign probe[{index}] = netlist.{path}.QN;")
            index += 1
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, which sets the chains")
    parser.add_argument("--netlist", required=True, help="the netlist to simulate, written from the same layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains 0 to N-1 are checked")
    parser.add_argument("--clock", action="append", default=[], help="an input driven by the shift clock")
    parser.add_argument("--tie-high", action="append", default=[], help="an input held at 1")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=STEM",
                        help="a hardened block, with its layout in STEM.def and its netlist in STEM.v")
    parser.add_argument("--break-chain", type=int, help="move the SI of the middle flop of this chain onto its predecessor's SI net")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = list(range(options.chains))
    try:
        blocks = {}
        for entry in options.block:
            module, stem = entry.split("=", 1)
            blocks[module] = block_chains(stem)
        components, nets = read_def(options.def_file)
        traced, on_chains = trace_chains(components, nets, chains, blocks)
        scan_flops = {inst for inst, master in components.items() if SCAN_FLOP.match(master)}
        block_pins = {(inst, pin) for ends in nets.values() for inst, pin in ends
                      if components.get(inst) in blocks and pin.startswith("scan_in[")}
        own_on_chains = scan_flops & {inst for inst, pin in on_chains if pin == "SI"}
        left = sorted(scan_flops - own_on_chains)
        left += sorted(f"{inst} {pin}" for inst, pin in block_pins - on_chains)

        netlist = strip_physical(read_text(options.netlist))
        if options.break_chain is not None:
            flops = [flop[0] for flop in traced[options.break_chain][0] if len(flop) == 1]
            if len(flops) < 2:
                raise BadInput(f"chain {options.break_chain} has too few flops of its own to break")
            middle = len(flops) // 2
            netlist = rewire(netlist, flops[middle], flops[middle - 1])
        sources = [out / "netlist.v"]
        sources[0].write_text(netlist)
        cells = used_cells(netlist) - set(blocks)
        tied = tied_clock_gates(netlist)
        for entry in options.block:
            module, stem = entry.split("=", 1)
            block_netlist = strip_physical(read_text(f"{stem}.v"))
            sources.append(out / f"block_{module}.v")
            sources[-1].write_text(block_netlist)
            cells |= used_cells(block_netlist)
            tied += [f"{module}/{name}" for name in tied_clock_gates(block_netlist)]

        models = cell_models(options.platform, out / "cells")
        missing = sorted(cells - modelled_cells(models))
        if missing:
            raise BadInput(f"no cell model for {' '.join(missing)}")
        if tied:
            print(f"scan_shift: {len(tied)} clock gates have SE tied low, such as {' '.join(tied[:3])}")
        ports = module_ports(netlist, options.top)
        (out / "scan_dut.sv").write_text(wrapper(options.top, ports, chains, traced,
                                                 set(options.clock), set(options.tie_high)))
    except BadInput as error:
        sys.exit(f"scan_shift: {error}")

    lengths = [len(traced[chain][0]) for chain in chains]
    with open(out / "chains.mem", "w") as stream:
        for chain in chains:
            flops, _, inverted = traced[chain]
            stream.write(f"{(len(flops) << 1) | inverted:08x}\n")
    with open(out / "probes.mem", "w") as stream:
        for chain in chains:
            for position, parity in enumerate(traced[chain][1]):
                stream.write(f"{(chain << 24) | (position << 1) | parity:08x}\n")
    with open(out / "chains.txt", "w") as stream:
        stream.write("chain  flops  inverted  first and last flop\n")
        for chain in chains:
            flops, _, inverted = traced[chain]
            stream.write(f"{chain:5d}  {len(flops):5d}  {'yes' if inverted else 'no':8s}  "
                         f"{'/'.join(flops[0])}  {'/'.join(flops[-1])}\n")
    (out / "scan_config.svh").write_text(
        f"`define SCAN_CHAINS {len(chains)}\n"
        f"`define SCAN_PROBES {sum(lengths)}\n"
        f"`define SCAN_LONGEST {max(lengths)}\n"
        f"`define SCAN_CHAIN_FILE \"{(out / 'chains.mem').resolve()}\"\n"
        f"`define SCAN_PROBE_FILE \"{(out / 'probes.mem').resolve()}\"\n")
    (out / "files.f").write_text("\n".join(str(path) for path in models + sources + [out / "scan_dut.sv"]) + "\n")

    summary = f"{len(own_on_chains)} of {len(scan_flops)} scan flops"
    if block_pins:
        summary += f" and {len(block_pins & on_chains)} of {len(block_pins)} block chains"
    print(f"scan_shift: {len(chains)} chains of {', '.join(map(str, lengths))} flops, {summary} on them")
    if left:
        sys.exit(f"scan_shift: {len(left)} scan flops or block chains on no chain, such as {' '.join(left[:5])}")


if __name__ == "__main__":
    main()
