#!/usr/bin/env python3
"""Compare the figures that scripts/ins_ready_probe.tcl wrote in two timers."""

import argparse
import sys

TEXT_KEYS = ["endpoint", "corner", "reference_pin"]
NUMBER_KEYS = [
    "launch_clock_ps",
    "data_arrival_ps",
    "capture_clock_ps",
    "required_ps",
    "reference_early_ps",
    "reference_late_ps",
    "slack_ps",
]

# figures are written to 1 fs
SAME_PS = 0.0015


class ProbeError(Exception):
    pass


def read_figures(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise ProbeError(f"{path}: {error.strerror}")
    figures = {}
    for number, line in enumerate(lines, 1):
        parts = line.split(None, 1)
        if len(parts) != 2:
            raise ProbeError(f"{path}:{number}: not a 'key value' line: {line!r}")
        key, value = parts
        if key not in TEXT_KEYS + NUMBER_KEYS:
            raise ProbeError(f"{path}:{number}: unknown key {key}")
        if key in figures:
            raise ProbeError(f"{path}:{number}: {key} given twice")
        if key in NUMBER_KEYS:
            try:
                value = float(value)
            except ValueError:
                raise ProbeError(f"{path}:{number}: {key} is not a number: {value!r}")
        figures[key] = value
    missing = [key for key in TEXT_KEYS + NUMBER_KEYS if key not in figures]
    if missing:
        raise ProbeError(f"{path}: no line for {', '.join(missing)}")
    return figures


def taken_from(figures, key):
    value = figures[key]
    sources = [name for name in ("early", "late") if abs(value - figures[f"reference_{name}_ps"]) < SAME_PS]
    return " and ".join(sources) if sources else "neither"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="figures of the flow's timer")
    parser.add_argument("opensta", help="figures of OpenSTA")
    arguments = parser.parse_args()

    timers = [("flow's timer", arguments.flow), ("OpenSTA", arguments.opensta)]
    try:
        readings = [(name, read_figures(path)) for name, path in timers]
    except ProbeError as error:
        print(f"ins_ready_probe: FAIL {error}")
        return 1
    (flow_name, flow), (sta_name, sta) = readings
    for key in ("endpoint", "corner"):
        if flow[key] != sta[key]:
            print(f"ins_ready_probe: FAIL the timers read other paths ({key} {flow[key]} and {sta[key]})")
            return 1

    print(f"ins_ready_probe: setup to {flow['endpoint']} at the {flow['corner']} corner")
    print(f"{'figure':<20} {flow_name:>12} {sta_name:>12} {'difference':>12}")
    for key in NUMBER_KEYS:
        print(f"{key:<20} {flow[key]:>12.3f} {sta[key]:>12.3f} {flow[key] - sta[key]:>12.3f}")
    for name, figures in readings:
        print(f"{name}: reference pin {figures['reference_pin']}")
    for name, figures in readings:
        print(f"{name}: launch from the reference pin's {taken_from(figures, 'launch_clock_ps')} arrival, "
              f"required time from its {taken_from(figures, 'capture_clock_ps')} arrival")
    print(f"ins_ready_probe: slack {flow['slack_ps']:.1f} ps in the flow's timer, {sta['slack_ps']:.1f} ps in OpenSTA, "
          f"{sta['slack_ps'] - flow['slack_ps']:.1f} ps apart")
    return 0


if __name__ == "__main__":
    sys.exit(main())
