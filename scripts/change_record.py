"""Tables of a metal-only change's record, from the change stage's reports and
a sign-off run on its result. Each dry run's own record.py writes the prose."""

import csv
import json
import os
import sys


def fail(message):
    sys.exit(f"change record: {message}")


def read_tsv(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def read_summary(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0] in ("before", "after"):
            try:
                figures[(words[0], words[1])] = float(words[2])
            except ValueError:
                fail(f"unreadable figure in {path}: {line.strip()}")
        elif line.startswith("base "):
            figures["base"] = line.split(None, 1)[1].strip()
        elif line.startswith("cells "):
            try:
                counts = dict(part.strip().rsplit(" ", 1) for part in line.split(","))
                figures.update({key: int(value) for key, value in counts.items()})
            except ValueError:
                fail(f"unreadable counts in {path}: {line.strip()}")
    if not figures:
        fail(f"no figures in {path}")
    return figures


def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def spares_table(run):
    rows = []
    for row in read_tsv(os.path.join(run, "reports", "change_spares.tsv")):
        rows.append([row["cell"], row["function"], f"``{row['spare']}``", row["master"],
                     f"{row['x_um']}, {row['y_um']}", row["distance_um"], row["load_ff"]])
    return table(["new cell", "function", "spare", "cell", "place (um)", "distance (um)", "load (fF) or leaf"], rows)


def routing_tables(run):
    nets = {}
    layers = {}
    for row in read_tsv(os.path.join(run, "reports", "change_nets.tsv")):
        net = nets.setdefault(row["net"], {"pins": (row["pins_before"], row["pins_after"]), "wire": [0.0, 0.0], "vias": [0, 0]})
        if row["layer"] == "-":
            continue
        if row["layer"] == "vias":
            net["vias"] = [int(row["before_um"]), int(row["after_um"])]
            continue
        before, after = float(row["before_um"]), float(row["after_um"])
        net["wire"][0] += before
        net["wire"][1] += after
        layer = layers.setdefault(row["layer"], [0.0, 0.0])
        layer[0] += before
        layer[1] += after
    net_rows = [[f"``{name}``", f"{value['pins'][0]} to {value['pins'][1]}", f"{value['wire'][0]:.1f}",
                 f"{value['wire'][1]:.1f}", f"{value['vias'][0]} to {value['vias'][1]}"] for name, value in nets.items()]
    total = [sum(value["wire"][index] for value in nets.values()) for index in (0, 1)]
    vias = [sum(value["vias"][index] for value in nets.values()) for index in (0, 1)]
    net_rows.append(["all", "", f"{total[0]:.1f}", f"{total[1]:.1f}", f"{vias[0]} to {vias[1]}"])
    layer_rows = [[name, f"{value[0]:.1f}", f"{value[1]:.1f}", f"{value[1] - value[0]:+.1f}"]
                  for name, value in sorted(layers.items())]
    layer_rows.append(["vias", str(vias[0]), str(vias[1]), f"{vias[1] - vias[0]:+d}"])
    return (table(["net", "pins", "wire before (um)", "wire after (um)", "vias"], net_rows),
            table(["layer", "before (um)", "after (um)", "added (um)"], layer_rows))


def slack_table(run, limit=None):
    rows = read_tsv(os.path.join(run, "reports", "change_slack.tsv"))
    pins = {}
    for row in rows:
        entry = pins.setdefault(row["pin"], {})
        entry[row["check"]] = (row["before_ps"], row["after_ps"], row["end_after"])
    out = []
    for pin, checks in pins.items():
        if "setup" not in checks or "hold" not in checks:
            fail(f"{pin} lacks a setup or hold row")
        setup, hold = checks["setup"], checks["hold"]
        out.append([f"``{pin}``", setup[0], setup[1], hold[0], hold[1], f"``{setup[2]}``"])
    if limit is not None:
        out = out[:limit]
    return table(["pin", "setup before", "setup after", "hold before", "hold after", "setup path ends at"], out)


def read_stage(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2:
            fail(f"unreadable line in {path}: {line.strip()}")
        figures[words[0]] = words[1]
    return figures


def stage_table(run):
    before = read_stage(os.path.join(run, "reports", "change_before_summary.txt"))
    after = read_stage(os.path.join(run, "reports", "change_after_summary.txt"))
    rows = []
    for key, label in (("cells", "cells"), ("cell_area_um2", "cell area (um2)"), ("utilization_pct", "utilization (%)"),
                       ("setup_wns_ps_slow", "worst setup, slow corner (ps)"), ("setup_tns_ps_slow", "setup TNS, slow corner (ps)"),
                       ("hold_wns_ps_fast", "worst hold, fast corner (ps)"), ("hold_wns_ps_slow", "worst hold, slow corner (ps)")):
        if key not in before or key not in after:
            fail(f"no {key} in the stage reports")
        rows.append([label, before[key], after[key]])
    return table(["figure, the flow's timer", "base", "changed"], rows)


def rerouted_line(run, report):
    """Sign-off's count of rerouted nets against the nets whose pins the change touched."""
    if report is None or "nets_rerouted" not in report.get("figures", {}):
        return ""
    changed = read_summary(os.path.join(run, "reports", "change_summary.txt")).get("nets changed")
    counted = report["figures"]["nets_rerouted"]
    if changed is None:
        fail("no count of changed nets in the summary")
    if counted == changed:
        return f"Sign-off's frozen check counts {counted} nets rerouted, the {changed} whose pins the change touched.\n\n"
    return (f"Sign-off's frozen check counts {counted} nets rerouted against the {changed} whose pins the change touched: "
            f"the router redrew {counted - changed} neighbouring nets as well, on layers that the frozen table leaves free.\n\n")


def signoff_lines(folder):
    """The sign-off run's verdict, its checks and a few items, or a line saying it was not run."""
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        return None, [f"no sign-off run in {folder}"]
    report = json.load(open(path))
    lines = [f"verdict {report['verdict']} (checks run: {', '.join(report['checks'])})"]
    for name, check in report["checks"].items():
        lines.append(f"{check['status'].upper():5} {name}: {sum(item['status'] == 'pass' for item in check['items'])}"
                     f" of {len(check['items'])} items passed")
        for item in check["items"]:
            if item["status"] != "pass" or name in ("equiv", "frozen") or item["name"].startswith(("setup/func/SS", "hold/func/FF")):
                lines.append(f"      {item['status']} {item['name']}: {item['text'][:160]}")
    figures = report.get("figures", {})
    keys = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted", "setup_slack_ns", "hold_slack_ns"]
    shown = [f"{key}={figures[key]}" for key in keys if key in figures]
    if shown:
        lines.append("figures: " + " ".join(shown))
    return report, lines


def block(lines):
    return "::\n\n" + "".join(f"  {line}\n" for line in lines) + "\n"
