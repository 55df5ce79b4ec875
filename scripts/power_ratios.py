#!/usr/bin/env python3
"""Idle and one-stream power of the placed tile against full load.

The bench runs with u_tile0 as its placed netlist inside the top's RTL, the
tile's activity is dumped over a steady window of each run, and the timer
reports power at the typical corner with parasitics estimated from placement.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

PERIOD_NS = 1.25

# steady windows in ns
RUNS = {
    "workload": {"plusargs": ["+test=workload"], "from_ns": 1000.0, "to_ns": 4800.0},
    "idle": {"plusargs": ["+test=idle"], "from_ns": 500.0, "to_ns": 4000.0},
    "one_stream": {"plusargs": ["+test=one_stream"], "from_ns": 400.0, "to_ns": 2700.0},
}
FULL_LOAD = "workload"
TARGETS = {"idle": 0.15, "one_stream": 0.45}
SCOPE = "vlsu_tb/dut/u_tile0"
TOP_SCOPE = "vlsu_tb/dut"
TILE_VIEWS = ("build/pnr/vlsu_tile/vlsu_tile.lef", "build/pnr/vlsu_tile/vlsu_tile_typical.lib")
VERILATOR_FLAGS = ["--cc", "--exe", "--build", "--timing", "--trace-vcd", "--trace-underscore",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "--top-module", "vlsu_tb"]


def run(command, log, env=None):
    start = time.time()
    with open(log, "w") as stream:
        status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                 env=dict(os.environ, **(env or {})))
    return status, time.time() - start


def tail(path, lines=15):
    text = Path(path).read_text(errors="replace").splitlines()
    return "\n".join(text[-lines:])


def fail(message):
    print("power: FAIL " + message)
    sys.exit(1)


def newest(paths):
    return max(path.stat().st_mtime for path in paths)


def update(path, text):
    """Write only a changed file, so that an unchanged simulation is not built again."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def snapshot(placed, work):
    """Copy the placed layout, so that a layout run in progress cannot change it under the estimate."""
    text = placed.read_text()
    if not text.rstrip().endswith("END DESIGN"):
        fail("%s is incomplete" % placed)
    copy = work / "layout.def"
    copy.write_text(text)
    components = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    return {
        "source": os.path.relpath(placed, ROOT),
        "written": time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(placed.stat().st_mtime)),
        "components": int(components.group(1)) if components else 0,
    }


def design_files():
    design = json.loads((ROOT / "design.json").read_text())
    return design["files"], design["bench"]["files"]


def plain_names(netlist):
    """Escaped names such as \\u_stream0.u_retire.open_q[0] turn into scopes in the dump, so they become plain."""
    taken = set(re.findall(r"(?<![\\\w$])[A-Za-z_][\w$]*", netlist))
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

    return re.sub(r"\\(\S+)(\s)", plain, netlist)


def netlist_cells(netlist):
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist, re.M))


def build_simulation(work, jobs, top_netlist):
    rtl, bench = design_files()
    source = work / "src"
    source.mkdir(exist_ok=True)

    # u_tile0 alone becomes the netlist, the other tiles stay RTL
    if top_netlist:
        top = plain_names(top_netlist.read_text())
        update(work / "top.v", top)
        rtl = [name for name in rtl if not name.startswith("rtl/top/")] + ["rtl/top/vlsu_top.v"]
    else:
        top = (ROOT / "rtl/top/vlsu_top.v").read_text()
    top, count = re.subn(r"^(\s*)vlsu_tile u_tile0 \(", r"\1vlsu_tile_placed u_tile0 (", top, flags=re.M)
    if count != 1:
        fail("u_tile0 not found in the top's RTL")
    update(source / "vlsu_top.v", top)
    netlist = (work / "placed.v").read_text()
    netlist, count = re.subn(r"^module vlsu_tile \(", "module vlsu_tile_placed (", netlist, flags=re.M)
    if count != 1:
        fail("no module vlsu_tile in the placed netlist")
    update(source / "vlsu_tile_placed.v", netlist)

    # Tracing starts at the bench, so only the RTL below it is switched off.
    update(source / "trace.vlt", '`verilator_config\ntracing_off -file "model/*"\ntracing_off -file "rtl/*"\n')

    rtl = [str(source / "vlsu_top.v") if name == "rtl/top/vlsu_top.v" else name for name in rtl]
    inputs = [source / "trace.vlt", work / "cells.v"] + [Path(name) for name in rtl] \
        + [source / "vlsu_tile_placed.v"] + [Path(name) for name in bench] + [ROOT / "scripts/power_dump.cpp"]
    binary = work / "sim/vlsu_tb"
    if binary.exists() and binary.stat().st_mtime > newest([ROOT / path for path in inputs]):
        print("power: simulation is up to date")
        return binary

    # Gate optimization is off because with it this Verilator stops on the
    # bench's clock process with an internal error once tracing is on.
    shutil.rmtree(work / "sim", ignore_errors=True)
    command = ["verilator"] + VERILATOR_FLAGS + ["-fno-gate", "-j", str(jobs), "-Mdir", str(work / "sim"),
                                                 "-o", "vlsu_tb"] + [str(path) for path in inputs]
    status, seconds = run(command, work / "logs/build.log")
    if status != 0:
        print(tail(work / "logs/build.log"))
        fail("simulation build")
    print("power: simulation built in %.0f s" % seconds)
    return binary


def simulate(binary, work, name, settings, scope):
    vcd = work / ("%s.vcd" % name)
    log = work / ("logs/%s.log" % name)
    command = [str(binary), "+verilator+quiet", "+seed=1", "+period_ns=%g" % PERIOD_NS,
               "+power_vcd=%s" % vcd, "+power_from_ns=%g" % settings["from_ns"],
               "+power_to_ns=%g" % settings["to_ns"], "+power_scope=" + scope.replace("/", ".")]
    status, seconds = run(command + settings["plusargs"], log)
    verdict = [line for line in Path(log).read_text().splitlines() if line.startswith("BENCH ")]
    if status != 0 or verdict[-1:] != ["BENCH PASS"]:
        print(tail(log))
        fail("%s: the bench did not pass" % name)
    print("power: %s simulated in %.0f s, %.1f MB of activity" % (name, seconds, vcd.stat().st_size / 1e6))
    return vcd


def report(work, name, vcd, scope):
    env = {"POWER_DIR": str(work), "POWER_RUN": name, "POWER_VCD": str(vcd), "POWER_SCOPE": scope}
    log = work / ("logs/%s.power.log" % name)
    status, seconds = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                           "scripts/power_report.tcl"], log, env)
    power = work / ("reports/%s.power.txt" % name)
    figures = work / ("reports/%s.figures.txt" % name)
    if status != 0 or not power.exists() or not figures.exists():
        print(tail(log))
        fail("%s: no power report" % name)

    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", power.read_text(), re.M)
    groups = {match.group(1).lower(): float(match.group(2))
              for match in re.finditer(r"^(Sequential|Combinational)\s+\S+\s+\S+\s+\S+\s+(\S+)",
                                       power.read_text(), re.M)}
    if not total:
        fail("%s: no total in %s" % (name, power))
    result = {"internal_w": float(total.group(1)), "switching_w": float(total.group(2)),
              "leakage_w": float(total.group(3)), "total_w": float(total.group(4)), **groups}
    duties = []
    for line in figures.read_text().splitlines():
        key, _, value = line.partition(" ")
        if key == "bank_duty":
            duties.append(float(value.split()[1]))
        elif key != "missing":
            result[key] = float(value)
    result["bank_duty"] = sum(duties) / len(duties) if duties else 0.0
    result["annotated_pct"] = 100.0 * result["annotated"] / result["pins"] if result["pins"] else 0.0
    print("power: %s reported in %.0f s" % (name, seconds))
    return result


def report_top(work, name, vcd, views):
    env = {"POWER_DIR": str(work), "POWER_RUN": name, "POWER_VCD": str(vcd), "POWER_SCOPE": TOP_SCOPE,
           "POWER_TILE_LEF": str(views[0]), "POWER_TILE_LIB": str(views[1])}
    log = work / ("logs/%s.top.power.log" % name)
    status, seconds = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                           "scripts/power_top.tcl"], log, env)
    power = work / ("reports/%s.top.power.txt" % name)
    figures = work / ("reports/%s.top.figures.txt" % name)
    if status != 0 or not power.exists() or not figures.exists():
        print(tail(log))
        fail("%s: no power report of the top" % name)
    total = re.search(r"^Total\s+\S+\s+\S+\s+(\S+)\s+(\S+)", power.read_text(), re.M)
    macro = re.search(r"^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)", power.read_text(), re.M)
    if not total:
        fail("%s: no total in %s" % (name, power))
    result = {"leakage_w": float(total.group(1)),
              "total_w": float(total.group(2)) - (float(macro.group(1)) if macro else 0.0)}
    for line in figures.read_text().splitlines():
        key, _, value = line.partition(" ")
        result[key] = float(value)
    result["annotated_pct"] = 100.0 * result["annotated"] / result["pins"] if result["pins"] else 0.0
    print("power: %s of the top reported in %.0f s" % (name, seconds))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", type=Path, default=ROOT / "build/pnr/vlsu_tile/6_place.def",
                        help="placed tile (DEF)")
    parser.add_argument("--work", type=Path, default=ROOT / "build/power/placed_tile")
    parser.add_argument("--runs", default=",".join(RUNS), help="runs to estimate, full load among them")
    parser.add_argument("--scope", default=SCOPE, help="the tile's instance in the dump")
    parser.add_argument("--min-annotated", type=float, default=95.0,
                        help="least share of pins, in percent, whose activity comes from the dump")
    parser.add_argument("--reuse-dumps", action="store_true",
                        help="report on the dumps of an earlier call instead of simulating")
    parser.add_argument("--top-netlist", type=Path,
                        help="the top's synthesized netlist, simulated in place of its RTL for a figure of its own")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    names = arguments.runs.split(",")
    if FULL_LOAD not in names or any(name not in RUNS for name in names):
        fail("runs must be among %s and include %s" % (", ".join(RUNS), FULL_LOAD))
    work = arguments.work.resolve()
    (work / "logs").mkdir(parents=True, exist_ok=True)

    # placed netlist, its cells and their models
    if arguments.reuse_dumps:
        layout = json.loads((work / "layout.json").read_text())
    else:
        layout = snapshot(arguments.placed, work)
        status, _ = run(["openroad", "-no_init", "-no_splash", "-threads", str(arguments.jobs), "-exit",
                         "scripts/power_netlist.tcl"], work / "logs/netlist.log",
                        {"PLACED_DEF": str(work / "layout.def"), "POWER_DIR": str(work)})
        if status != 0 or not (work / "placed.v").exists():
            print(tail(work / "logs/netlist.log"))
            fail("placed netlist")
        (work / "layout.json").write_text(json.dumps(layout, indent=2) + "\n")

        # the top's root gates are the kit's gate as well
        cells = set((work / "cells.txt").read_text().split()) | {"ICGx1_ASAP7_75t_R"}
        if arguments.top_netlist:
            cells |= netlist_cells(arguments.top_netlist.read_text())
        (work / "cells.txt").write_text("\n".join(sorted(cells)) + "\n")
        status, _ = run([sys.executable, str(ROOT / "scripts/cell_models.py"), "--cells", str(work / "cells.txt"),
                         "--libraries", str(work / "libraries.txt"), "--output", str(work / "cells.new.v")],
                        work / "logs/models.log")
        if status != 0:
            print(tail(work / "logs/models.log"))
            fail("cell models")
        update(work / "cells.v", (work / "cells.new.v").read_text())
        binary = build_simulation(work, arguments.jobs, arguments.top_netlist)
    print("power: placed tile %s, written %s UTC, %d components"
          % (layout["source"], layout["written"], layout["components"]))

    dumps = {}
    for name in names:
        dumps[name] = work / ("%s.vcd" % name)
        if not arguments.reuse_dumps:
            dumps[name] = simulate(binary, work, name, RUNS[name],
                                   TOP_SCOPE if arguments.top_netlist else arguments.scope)
        elif not dumps[name].exists():
            fail("%s: no dump %s" % (name, dumps[name]))

    # The timer spends minutes on each report in one thread, so the runs are
    # reported side by side, a thread each.
    with ThreadPoolExecutor(max_workers=min(arguments.jobs, len(names))) as pool:
        futures = {name: pool.submit(report, work, name, dumps[name], arguments.scope) for name in names}
        if arguments.top_netlist:
            top_futures = {name: pool.submit(report_top, work, name, dumps[name], TILE_VIEWS) for name in names}
        results = {name: futures[name].result() for name in names}
        top_results = {name: top_futures[name].result() for name in names} if arguments.top_netlist else {}

    # figures against full load
    full = results[FULL_LOAD]["total_w"]
    print()
    print("%-11s %9s %9s %9s %9s %9s %8s %8s %10s" % ("run", "window_ns", "total_mw", "leak_uw", "gates_mw",
                                                      "root_mw", "clk_on", "bank", "annotated"))
    for name, result in results.items():
        settings = RUNS[name]
        result["clock_on"] = result["root_clock_toggles_per_s"] * PERIOD_NS * 1e-9 / 2
        print("%-11s %9s %9.4f %9.2f %9.4f %9.4f %8.3f %8.3f %9.1f%%"
              % (name, "%g-%g" % (settings["from_ns"], settings["to_ns"]), result["total_w"] * 1e3,
                 result["leakage_w"] * 1e6, result["clock_gate_power_w"] * 1e3, result["root_net_power_w"] * 1e3,
                 result["clock_on"], result["bank_duty"], result["annotated_pct"]))
    print()
    if top_results:
        print("the top's own logic, pin loads only:")
        for name, result in top_results.items():
            print("%-11s %9.4f mW, %6.1f%% of full load, %5.1f%% of pins annotated"
                  % (name, result["total_w"] * 1e3, 100 * result["total_w"] / top_results[FULL_LOAD]["total_w"],
                     result["annotated_pct"]))
        print()

    # Full load keeps the tile's root gate open in every cycle of its window.
    failed = []
    if results[FULL_LOAD]["clock_on"] < 0.99:
        failed.append("%s: the tile's clock ran in %.0f%% of the window, not a full-load window"
                      % (FULL_LOAD, 100 * results[FULL_LOAD]["clock_on"]))
    for level, level_results in (("tile", results), ("top", top_results)):
        for name, result in level_results.items():
            if result["annotated_pct"] < arguments.min_annotated:
                failed.append("%s, %s: %.1f%% of pins annotated, below %.1f%%"
                              % (name, level, result["annotated_pct"], arguments.min_annotated))
    if full <= 0.0:
        failed.append("full load draws no power")
    for name, target in TARGETS.items():
        if name not in results or full <= 0.0:
            continue
        ratio = results[name]["total_w"] / full
        verdict = "meets" if ratio <= target else "MISSES"
        print("%-11s %6.1f%% of full load, target %2.0f%%: %s" % (name, 100 * ratio, 100 * target, verdict))
        results[name]["ratio"] = ratio
        if ratio > target:
            failed.append("%s at %.1f%% of full load, above %.0f%%" % (name, 100 * ratio, 100 * target))

    summary = {"layout": layout, "windows": {name: RUNS[name] for name in names}, "results": results,
               "top": top_results,
               "min_annotated_pct": arguments.min_annotated, "failed": failed}
    (work / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    for message in failed:
        print("power: FAIL " + message)
    if failed:
        sys.exit(1)
    print("power: PASS")


if __name__ == "__main__":
    main()
