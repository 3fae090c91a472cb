#!/usr/bin/env python3
"""Clock, power and timing-correlation targets of xdc against a finished make signoff."""

import argparse
import csv
import json
import re
import sys

CORNERS = ("SS", "TT", "FF")
LABELS = {"clock": "CLOCK TARGETS", "clock-power": "CLOCK POWER", "cell-power": "CELL POWER", "flow-timing": "FLOW TIMING"}


class CheckError(Exception):
    pass


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")


def signoff_figure(figures, name):
    if name not in figures:
        raise CheckError(f"sign-off report has no figure {name}")
    value = figures[name]
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise CheckError(f"sign-off figure {name} is not a number: {value!r}")
    return float(value)


def signoff_figures(path):
    try:
        report = json.loads(read(path))
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: {error}")
    if "figures" not in report:
        raise CheckError(f"{path} has no figures")
    return report["figures"]


# Mean insertion delay and port registers at SS, from scripts/clock_tree.sh
def clock(args):
    with open(args.table) as stream:
        rows = {row["corner"]: row for row in csv.DictReader(stream)}
    missing = [corner for corner in CORNERS if corner not in rows]
    if missing:
        raise CheckError(f"{args.table} has no row for {', '.join(missing)}")
    for corner in CORNERS:
        row = rows[corner]
        if row["parasitics"] != "extracted":
            raise CheckError(f"{args.table}: corner {corner} was timed with {row['parasitics']} parasitics")
        print(f"{corner}: mean insertion {float(row['mean_ps']):.1f} ps, skew {float(row['skew_ps']):.1f} ps, "
              f"worst clock-pin slew {float(row['worst_slew_ps']):.1f} ps, worst port register "
              f"{float(row['worst_port_offset_ps']):+.1f} ps ({row['worst_port_register']})")
    mean = float(rows["SS"]["mean_ps"])
    port = abs(float(rows["SS"]["worst_port_offset_ps"]))
    print(f"FIGURE insertion_ss_ps {mean:.1f}")
    print(f"FIGURE port_offset_ss_ps {port:.1f}")
    failed = []
    if mean > args.insertion_limit:
        failed.append(f"mean insertion delay at SS {mean:.1f} ps, limit {args.insertion_limit:.0f} ps")
    if port > args.port_limit:
        failed.append(f"port register {port:.1f} ps from the mean at SS, limit {args.port_limit:.0f} ps")
    return failed


# Clock-tree power of sign-off's power check at full load
def clock_power(args):
    power = signoff_figure(signoff_figures(args.report), "clock_power_mw")
    print(f"FIGURE clock_power_mw {power:.3f}")
    failed = []
    if power >= args.below:
        failed.append(f"clock-tree power {power:.3f} mW, not below {args.below:.3f} mW")
    return failed


# Standard-cell power of the full-load workload, from scripts/power_report.tcl
def cell_power(args):
    text = read(args.power_report)
    found = re.search(r"^full_load\s+([0-9.]+) mW standard cells", text, re.MULTILINE)
    if not found:
        raise CheckError(f"{args.power_report} has no full-load line")
    power = float(found.group(1))
    print(f"FIGURE full_load_cells_mw {power:.2f}")
    failed = []
    if power >= args.below:
        failed.append(f"full-load standard-cell power {power:.2f} mW, not below {args.below:.2f} mW")
    return failed


# The flow's worst slack at each corner against sign-off's worst over both modes
def flow_timing(args):
    flow = {}
    for path in args.corner_log:
        for corner, check, slack in re.findall(r"^FLOW (SS|TT|FF) (setup|hold) (-?[0-9.]+)$", read(path), re.MULTILINE):
            flow[(corner, check)] = float(slack)
    figures = signoff_figures(args.report)
    failed = []
    for corner in CORNERS:
        for check in ("setup", "hold"):
            if (corner, check) not in flow:
                raise CheckError(f"no flow {check} slack at {corner}")
            signoff = 1e3 * min(signoff_figure(figures, f"{check}_slack_{mode}_{corner}_ns") for mode in ("func", "shift"))
            apart = abs(flow[(corner, check)] - signoff)
            print(f"{corner} {check:5s} flow {flow[(corner, check)]:8.1f} ps, sign-off {signoff:8.1f} ps, apart {apart:4.1f} ps")
            print(f"FIGURE flow_{check}_apart_{corner}_ps {apart:.1f}")
            if apart > args.limit:
                failed.append(f"{check} at {corner} {apart:.1f} ps apart")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("clock")
    command.add_argument("table")
    command.add_argument("--insertion-limit", type=float, required=True)
    command.add_argument("--port-limit", type=float, required=True)
    command.set_defaults(run=clock)

    command = commands.add_parser("clock-power")
    command.add_argument("report")
    command.add_argument("--below", type=float, required=True)
    command.set_defaults(run=clock_power)

    command = commands.add_parser("cell-power")
    command.add_argument("power_report")
    command.add_argument("--below", type=float, required=True)
    command.set_defaults(run=cell_power)

    command = commands.add_parser("flow-timing")
    command.add_argument("report")
    command.add_argument("corner_log", nargs="+")
    command.add_argument("--limit", type=float, required=True)
    command.set_defaults(run=flow_timing)

    args = parser.parse_args()
    label = LABELS[args.command]
    try:
        failed = args.run(args)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"{label} FAIL: {error}")
        sys.exit(1)
    for reason in failed:
        print(f"{label} FAIL: {reason}")
    if failed:
        sys.exit(1)
    print(f"{label} PASS")


main()
