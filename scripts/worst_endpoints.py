#!/usr/bin/env python3
"""Worst setup endpoints at SS and hold endpoints at FF of each mode, from sign-off's timing folder, as an RST table."""

import argparse
import os
import sys

CASES = (("func", "SS", "setup"), ("shift", "SS", "setup"), ("func", "FF", "hold"), ("shift", "FF", "hold"))


def endpoints(path, check):
    rows = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] != check:
                continue
            if len(fields) != 7:
                sys.exit(f"{path}: unexpected slack line: {line.strip()}")
            rows.append((float(fields[4]) * 1e3, fields[5], fields[6]))
    if not rows:
        sys.exit(f"{path}: no {check} slack")
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="sign-off's timing folder, build/signoff/xdc/timing")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    tables = []
    for mode, corner, check in CASES:
        path = os.path.join(args.timing, mode, corner, "sta.tsv")
        if not os.path.isfile(path):
            sys.exit(f"{path} not found")
        tables.append((mode, corner, check, endpoints(path, check)[:args.count]))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("Mode", "Corner", "Check", "Slack (ps)", "Endpoint", "Start point"):
        print(f"   {'*' if heading == 'Mode' else ' '} - {heading}")
    for mode, corner, check, rows in tables:
        for slack, endpoint, start in rows:
            print(f"   * - {mode}")
            print(f"     - {corner}")
            print(f"     - {check}")
            print(f"     - {slack:+.1f}")
            print(f"     - ``{endpoint}``")
            print(f"     - ``{start}``")


main()
