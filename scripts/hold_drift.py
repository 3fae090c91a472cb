#!/usr/bin/env python3
"""Hold drift of each endpoint class from the tree stage to the routed database, from two scripts/hold_drift.tcl tables."""

import argparse
import statistics
import sys


def load(path):
    slacks = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0] != "endpoint,class,hold_ps":
        sys.exit(f"{path}: not a hold table")
    for line in lines[1:]:
        name, kind, slack = line.rsplit(",", 2)
        slack = float(slack)
        if name not in slacks or slack < slacks[name][1]:
            slacks[name] = (kind, slack)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree")
    parser.add_argument("routed")
    args = parser.parse_args()
    tree = load(args.tree)
    routed = load(args.routed)
    both = [name for name in tree if name in routed]
    if not both:
        sys.exit("no endpoint in both tables")
    print(f"endpoints within 50 ps of a miss: tree stage {len(tree)}, routed {len(routed)}, in both {len(both)}")

    drifts = {}
    for name in both:
        drifts.setdefault(tree[name][0], []).append(routed[name][1] - tree[name][1])
    print(f"{'class':10s} {'count':>6s} {'median':>7s} {'1%':>7s} {'0.1%':>7s} {'worst':>7s}   share of endpoints below -5 / -10 / -15 / -20 ps")
    for kind in sorted(drifts):
        values = sorted(drifts[kind])
        count = len(values)
        shares = " / ".join(f"{100.0 * sum(value < -limit for value in values) / count:.2f}%" for limit in (5, 10, 15, 20))
        print(f"{kind:10s} {count:6d} {statistics.median(values):+7.1f} {values[int(0.01 * (count - 1))]:+7.1f} "
              f"{values[int(0.001 * (count - 1))]:+7.1f} {values[0]:+7.1f}   {shares}")


main()
