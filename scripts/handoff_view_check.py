#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys


def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    sys.exit("unbalanced braces after offset %d" % start)


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\\"]+", text) if value]


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)", text):
        body = block(text, match.start())
        found[match.group(1)] = {
            "variables": re.findall(r"variable_\d : (\w+);", body),
            "indices": [numbers(value) for value in re.findall(r"index_\d\(\"([^\"]*)\"\)", body)],
        }
    return found


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def look_up(table, template, point):
    variables = template["variables"]
    indices = template["indices"]
    values = numbers(re.search(r"values\((.*?)\);", table, re.S).group(1))
    if len(variables) == 1:
        lower, upper, share = interpolate(indices[0], point[variables[0]])
        return values[lower] + share * (values[upper] - values[lower])
    rows, columns = indices
    row0, row1, row_share = interpolate(rows, point[variables[0]])
    column0, column1, column_share = interpolate(columns, point[variables[1]])
    at = lambda row, column: values[row * len(columns) + column]
    low = at(row0, column0) + column_share * (at(row0, column1) - at(row0, column0))
    high = at(row1, column0) + column_share * (at(row1, column1) - at(row1, column0))
    return low + row_share * (high - low)


def view_value(text, library_templates, row):
    match = re.search(r'pin\("%s"\)' % re.escape(row["port"]), text)
    if not match:
        sys.exit("the view has no pin %s" % row["port"])
    pin = block(text, match.start())
    if row["direction"] == "input":
        wanted = "%s_rising" % row["check"]
        table_name = "%s_constraint" % row["transition"]
    else:
        wanted = "rising_edge"
        table_name = "cell_%s" % row["transition"]
    # the early arc of an output stands in the group with an sdf_cond
    early = row["direction"] == "output" and row["check"] == "hold"
    for timing in re.finditer(r"timing\(\)", pin):
        group = block(pin, timing.start())
        if "timing_type : %s;" % wanted not in group or ('related_pin : "clk";' not in group):
            continue
        if row["direction"] == "output" and ("sdf_cond" in group) != early:
            continue
        table = re.search(r"%s\((\w+)\)" % table_name, group)
        if not table:
            sys.exit("%s %s has no %s table" % (row["port"], wanted, table_name))
        point = {
            "related_pin_transition": float(row["clock_slew_ps"]),
            "input_net_transition": float(row["clock_slew_ps"]),
            "constrained_pin_transition": float(row["port_slew_ps"]),
            "total_output_net_capacitance": float(row["load_ff"]),
        }
        return look_up(block(group, table.start()), library_templates[table.group(1)], point)
    sys.exit("the view has no %s arc from clk at %s" % (wanted, row["port"]))


def main():
    parser = argparse.ArgumentParser(description="a timing view against full timing at named ports")
    parser.add_argument("--view", action="append", required=True, help="CORNER=LIBERTY")
    parser.add_argument("--ports", action="append", required=True, help="figures of the full session")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    views = dict(item.split("=", 1) for item in args.view)
    lines = ["%-8s %-16s %-6s %-5s %9s %9s %9s %10s" % ("corner", "port", "check", "edge", "view_ps", "full_ps", "diff_ps", "slack_ps")]
    for path in args.ports:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
        if not rows:
            sys.exit("%s holds no figures" % path)
        for row in rows:
            if row["corner"] not in views:
                sys.exit("no view of the %s corner" % row["corner"])
            text = open(views[row["corner"]]).read()
            value = view_value(text, templates(text), row)
            full = float(row["full_ps"])
            lines.append("%-8s %-16s %-6s %-5s %9.1f %9.1f %9.1f %10.1f" % (
                row["corner"], row["port"], row["check"], row["transition"], value, full, value - full,
                float(row["slack_ps"])))
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
