#!/usr/bin/env python3
"""Idle and one-stream power of the routed block against full load.

The bench runs on the top's final netlist with every tile as the tile's final
netlist, and the timer reports each run at the typical corner with both
levels' extracted parasitics, the tiles read into the top by instance.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from power_ratios import FULL_LOAD, PERIOD_NS, ROOT, RUNS, TARGETS, VERILATOR_FLAGS, newest, run, tail, update

TOP_SCOPE = "vlsu_tb/dut"
NAME = re.compile(r"(?<![\\\w$])[A-Za-z_][\w$]*")
ESCAPED = re.compile(r"\\(\S+)(\s)")
PHYSICAL = re.compile(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;\s*\n", re.M)


# Release 1.1's targets (Specification, Power targets): a share of full load
# and release 1.0's figure to stay below, or full load's ceiling. They are
# reported as met or missed beside the requirements' bars and fail nothing.
RELEASE_TARGETS = {
    "one_stream": {"ratio": 0.38, "below_mw": 21.0120},
    "idle": {"ratio": 0.06, "below_mw": 3.4897},
    FULL_LOAD: {"at_most_mw": 49.5101},
}


class Failed(Exception):
    pass


def fail(message):
    raise Failed(message)


def read_netlist(path, module):
    if not path.exists():
        fail("no netlist %s" % path)
    text = path.read_text()
    if not re.search(r"^module %s\b" % module, text, re.M) or not text.rstrip().endswith("endmodule"):
        fail("%s has no whole module %s" % (path, module))
    return text


def plain_names(text, taken):
    """Escaped names such as \\u_stream0.u_retire.open_q[0] turn into scopes in the dump, so they become plain."""
    renamed = {}

    def plain(match):
        name = match.group(1)
        if name not in renamed:
            base = re.sub(r"\W", "_", name)
            if base[0].isdigit():
                base = "n" + base
            candidate = base
            suffix = 0
            while candidate in taken:
                suffix += 1
                candidate = "%s_%d" % (base, suffix)
            taken.add(candidate)
            renamed[name] = candidate
        return renamed[name] + match.group(2)

    return ESCAPED.sub(plain, text), renamed


def separate_nets(text):
    """The layout's netlist can name a net like an instance, which the simulator refuses, so such nets are renamed."""
    instance = re.compile(r"^\s*[A-Za-z_]\w*\s+([A-Za-z_]\w*)\s*\(", re.M)
    instances = set(instance.findall(text))
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?([A-Za-z_]\w*)\s*;", text, re.M))
    taken = set(NAME.findall(text))
    renamed = {}
    for name in sorted(instances & wires):
        candidate = name + "_net"
        while candidate in taken:
            candidate += "_"
        taken.add(candidate)
        renamed[name] = candidate
    if not renamed:
        return text, renamed

    def line_of(line):
        declared = instance.match(line)
        start = declared.end() if declared else 0
        return line[:start] + NAME.sub(lambda match: renamed.get(match.group(0), match.group(0)), line[start:])

    return "\n".join(line_of(line) for line in text.split("\n")), renamed


def rename_parasitics(source, target, renamed, nets):
    """Give the extracted nets and instances the netlist's plain names, in the name map alone."""
    if not source.exists():
        fail("no parasitics %s" % source)
    with open(source) as reading:
        extracted = set(re.findall(r"^\*D_NET (\*\d+) ", reading.read(), re.M))
    names = 0
    inside = False
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            if line.startswith("*NAME_MAP"):
                inside = True
            elif inside and re.match(r"\*[A-Z]", line):
                inside = False
            elif inside and line.strip():
                found = re.fullmatch(r"(\*\d+) (\S+)\n", line)
                if not found:
                    fail("unparsed name in %s: %s" % (source, line.strip()))
                name = re.sub(r"\\(.)", r"\1", found.group(2))
                plain = renamed.get(name, name)
                names += plain != name
                if plain in nets and found.group(1) in extracted:
                    plain = nets[plain]
                if plain != name:
                    line = "%s %s\n" % (found.group(1), plain)
            writing.write(line)
    return names


def prepare(arguments, work):
    source = work / "src"
    source.mkdir(parents=True, exist_ok=True)

    # plain names and no taps or fill, each level on its own
    tile = read_netlist(arguments.tile_netlist, "vlsu_tile")
    top = read_netlist(arguments.top_netlist, "vlsu_top")
    tiles = re.findall(r"^\s*vlsu_tile\s+(\w+)\s*\(", top, re.M)
    if not tiles:
        fail("no vlsu_tile instance in %s" % arguments.top_netlist)
    layout = {"tiles": tiles}
    cells = set()
    for level, text, spef in (("vlsu_tile", tile, arguments.tile_spef), ("vlsu_top", top, arguments.top_spef)):
        text, removed = PHYSICAL.subn("", text)
        text, renamed = plain_names(text, set(NAME.findall(text)))
        text, nets = separate_nets(text)
        cells |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))
        update(source / ("%s.v" % level), text)
        names = rename_parasitics(spef, work / ("%s.spef" % level), renamed, nets)
        layout[level] = {"netlist": str(arguments.tile_netlist if level == "vlsu_tile" else arguments.top_netlist),
                         "parasitics": str(spef), "physical_removed": removed,
                         "renamed": len(renamed), "renamed_in_parasitics": names, "nets_renamed": len(nets)}
        print("power: %s, %d taps and fill left out, %d names made plain, %d of them in the parasitics, "
              "%d nets named like instances renamed" % (level, removed, len(renamed), names, len(nets)))

    # cell models from the typical Liberty
    libraries = subprocess.run(["tclsh"], input="source flow/common.tcl\nputs [join [cell_libraries typical] \\n]\n",
                               capture_output=True, text=True, cwd=ROOT)
    if libraries.returncode != 0 or not libraries.stdout.strip():
        fail("typical Liberty list: %s" % libraries.stderr.strip())
    (work / "libraries.txt").write_text(libraries.stdout)
    (work / "cells.txt").write_text("\n".join(sorted(cells)) + "\n")
    status, _ = run([sys.executable, str(ROOT / "scripts/cell_models.py"), "--cells", str(work / "cells.txt"),
                     "--libraries", str(work / "libraries.txt"), "--output", str(work / "cells.new.v")],
                    work / "logs/models.log")
    if status != 0:
        print(tail(work / "logs/models.log"))
        fail("cell models")
    update(work / "cells.v", (work / "cells.new.v").read_text())
    return layout


def build_simulation(work, jobs):
    design = json.loads((ROOT / "design.json").read_text())
    source = work / "src"
    # The tile's netlist is compiled once for its eight instances, and without
    # optimization, since the C++ of the whole block takes hours at -Os.
    update(source / "trace.vlt", '`verilator_config\ntracing_off -file "model/*"\nno_inline -module "vlsu_tile"\n')
    inputs = [source / "trace.vlt", work / "cells.v", source / "vlsu_tile.v", source / "vlsu_top.v"] \
        + [ROOT / name for name in design["bench"]["files"]] + [ROOT / "scripts/power_dump.cpp"]
    binary = work / "sim/vlsu_tb"
    if binary.exists() and binary.stat().st_mtime > newest(inputs):
        print("power: simulation is up to date")
        return binary

    # Gate optimization stays off, as in the placed estimate, because this
    # Verilator stops on the bench's clock process once tracing is on.
    shutil.rmtree(work / "sim", ignore_errors=True)
    command = ["verilator"] + VERILATOR_FLAGS + ["-fno-gate", "-j", str(jobs), "-Mdir", str(work / "sim"),
                                                 "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                                                 "-o", "vlsu_tb"] + [str(path) for path in inputs]
    status, seconds = run(command, work / "logs/build.log")
    if status != 0:
        print(tail(work / "logs/build.log"))
        fail("simulation build")
    print("power: simulation built in %.0f s" % seconds)
    return binary


def simulate(binary, work, name):
    settings = RUNS[name]
    vcd = work / ("%s.vcd" % name)
    log = work / ("logs/%s.log" % name)
    command = [str(binary), "+verilator+quiet", "+seed=1", "+period_ns=%g" % PERIOD_NS,
               "+power_vcd=%s" % vcd, "+power_from_ns=%g" % settings["from_ns"],
               "+power_to_ns=%g" % settings["to_ns"], "+power_scope=" + TOP_SCOPE.replace("/", ".")]
    status, seconds = run(command + settings["plusargs"], log)
    verdict = [line for line in Path(log).read_text().splitlines() if line.startswith("BENCH ")]
    if status != 0 or verdict[-1:] != ["BENCH PASS"]:
        print(tail(log))
        fail("%s: the bench did not pass on the final netlists" % name)
    print("power: %s simulated in %.0f s, %.1f MB of activity" % (name, seconds, vcd.stat().st_size / 1e6))
    return vcd


def report(work, name, vcd, tiles):
    env = {"POWER_DIR": str(work), "POWER_RUN": name, "POWER_VCD": str(vcd), "POWER_SCOPE": TOP_SCOPE,
           "POWER_TILES": " ".join(tiles)}
    log = work / ("logs/%s.power.log" % name)
    status, seconds = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/power_final.tcl"],
                          log, env)
    figures = work / ("reports/%s.figures.txt" % name)
    if status != 0 or not figures.exists():
        print(tail(log))
        fail("%s: no power report" % name)
    result = {"instances": {}}
    for line in figures.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("total_w", "leakage_w", "pins", "annotated", "clock_pins",
                                            "clock_annotated", "parasitic_nets", "nets"):
            result[words[0]] = float(words[1])
        elif len(words) == 3 and words[0] == "instance":
            result["instances"][words[1]] = float(words[2])
        else:
            fail("%s: unparsed line in %s: %s" % (name, figures, line))
    missing = [key for key in ("total_w", "pins", "annotated") if key not in result]
    if missing or set(result["instances"]) != set(tiles):
        fail("%s: %s lacks %s" % (name, figures, ", ".join(missing) or "a tile's power"))
    result["tiles_w"] = sum(result["instances"].values())
    result["top_w"] = result["total_w"] - result["tiles_w"]
    result["annotated_pct"] = 100.0 * result["annotated"] / result["pins"] if result["pins"] else 0.0
    print("power: %s reported in %.0f s" % (name, seconds))
    return result


def judge_targets(results):
    """One line per release target, MET or MISSED, from the runs' results."""
    full_w = results[FULL_LOAD]["total_w"]
    lines = []
    for name, target in RELEASE_TARGETS.items():
        if name not in results:
            raise Failed("no result of the run %s for its release target" % name)
        power_mw = results[name]["total_w"] * 1e3
        parts = []
        met = True
        if "ratio" in target:
            ratio = results[name]["total_w"] / full_w if full_w > 0.0 else float("inf")
            met &= ratio <= target["ratio"]
            parts.append("%.1f%% of full load against at most %.0f%%" % (100 * ratio, 100 * target["ratio"]))
        if "below_mw" in target:
            met &= power_mw < target["below_mw"]
            parts.append("%.4f mW against below %.4f mW" % (power_mw, target["below_mw"]))
        if "at_most_mw" in target:
            met &= power_mw <= target["at_most_mw"]
            parts.append("%.4f mW against at most %.4f mW" % (power_mw, target["at_most_mw"]))
        lines.append("%s power_target_%s vlsu_top: %s, release 1.1 target, typical corner"
                     % ("MET" if met else "MISSED", name, ", ".join(parts)))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist", type=Path, default=ROOT / "build/pnr/vlsu_tile/final.v")
    parser.add_argument("--tile-spef", type=Path, default=ROOT / "build/pnr/vlsu_tile/final.spef")
    parser.add_argument("--top-netlist", type=Path, default=ROOT / "build/pnr/vlsu_top/final.v")
    parser.add_argument("--top-spef", type=Path, default=ROOT / "build/pnr/vlsu_top/final.spef")
    parser.add_argument("--work", type=Path, default=ROOT / "build/power/final")
    parser.add_argument("--min-annotated", type=float, default=95.0,
                        help="least share of pins, in percent, whose activity comes from the dump")
    parser.add_argument("--reuse-dumps", action="store_true",
                        help="report on the dumps of an earlier call instead of simulating")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    names = list(RUNS)
    work = arguments.work.resolve()
    (work / "logs").mkdir(parents=True, exist_ok=True)
    (work / "reports").mkdir(exist_ok=True)
    if arguments.jobs < 1:
        print("FAIL power_ratio: --jobs %d" % arguments.jobs)
        return 1
    side_by_side = min(arguments.jobs, len(names))
    print("power: %d jobs, the simulation built on %d, %d runs simulated and reported side by side, "
          "one timer thread a run" % (arguments.jobs, arguments.jobs, side_by_side))
    try:
        layout = prepare(arguments, work)
        dumps = {name: work / ("%s.vcd" % name) for name in names}
        if arguments.reuse_dumps:
            for name, dump in dumps.items():
                if not dump.exists():
                    fail("%s: no dump %s" % (name, dump))
        else:
            binary = build_simulation(work, arguments.jobs)
            with ThreadPoolExecutor(max_workers=side_by_side) as pool:
                futures = {name: pool.submit(simulate, binary, work, name) for name in names}
                dumps = {name: future.result() for name, future in futures.items()}

        # The timer spends half an hour on each run, so the runs are reported
        # side by side. Each session keeps one thread whatever the job count,
        # and the results are taken in the runs' order, not as they finish,
        # so that the reports do not change with the number of jobs.
        with ThreadPoolExecutor(max_workers=side_by_side) as pool:
            futures = {name: pool.submit(report, work, name, dumps[name], layout["tiles"]) for name in names}
            results = {name: future.result() for name, future in futures.items()}
    except Failed as error:
        print("FAIL power_ratio: %s" % error)
        return 1

    # figures against full load
    full = results[FULL_LOAD]
    print()
    print("%-11s %10s %10s %10s %10s %10s" % ("run", "block_mw", "top_mw", "tiles_mw", "leak_uw", "annotated"))
    for name, result in results.items():
        print("%-11s %10.4f %10.4f %10.4f %10.2f %9.1f%%" % (name, result["total_w"] * 1e3, result["top_w"] * 1e3,
                                                              result["tiles_w"] * 1e3, result["leakage_w"] * 1e6,
                                                              result["annotated_pct"]))
    print()
    for name, result in results.items():
        print("%-11s %s" % (name, " ".join("%s %.3f" % (tile, power * 1e3)
                                           for tile, power in sorted(result["instances"].items()))))
    print()

    problems = []
    for name, result in results.items():
        if result["annotated_pct"] < arguments.min_annotated:
            problems.append("%s: %.1f%% of pins annotated, below %.1f%%"
                            % (name, result["annotated_pct"], arguments.min_annotated))
    if full["total_w"] <= 0.0:
        problems.append("full load draws no power")
    failed = bool(problems)
    for message in problems:
        print("FAIL power_ratio: " + message)
    for name, target in TARGETS.items():
        ratio = results[name]["total_w"] / full["total_w"] if full["total_w"] > 0.0 else float("inf")
        top = results[name]["top_w"] / full["top_w"] if full["top_w"] > 0.0 else float("inf")
        tiles = results[name]["tiles_w"] / full["tiles_w"] if full["tiles_w"] > 0.0 else float("inf")
        results[name]["ratio"] = ratio
        passed = ratio <= target and not problems
        failed |= not passed
        print("%s power_ratio_%s vlsu_top: %.1f%% of full load (%.3f of %.3f mW, the top's own logic %.1f%%, "
              "the tiles %.1f%%), limit at most %.0f%%, typical corner"
              % ("PASS" if passed else "FAIL", name, 100 * ratio, results[name]["total_w"] * 1e3,
                 full["total_w"] * 1e3, 100 * top, 100 * tiles, 100 * target))

    for line in judge_targets(results):
        print(line)

    summary = {"layout": layout, "windows": {name: RUNS[name] for name in names}, "results": results,
               "min_annotated_pct": arguments.min_annotated, "failed": problems}
    (work / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
