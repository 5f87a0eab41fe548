#!/usr/bin/env python3
"""Failing and near-failing endpoints of a stage, by unit and path class."""
import argparse
import csv
import sys
from collections import defaultdict

SRAM_NAMES = {"RM_IHPSG13_1P_512x32_c2_bm_bist": "table bank", "RM_IHPSG13_1P_256x64_c2_bm_bist": "Jacobian bank"}
COLUMNS = ["slack", "clocks", "start", "start_cell", "end", "end_cell"]


class Fault(Exception):
    pass


def kind(cell):
    if cell == "port":
        return "port"
    if cell in SRAM_NAMES:
        return SRAM_NAMES[cell]
    if cell == "bdu_lane":
        return "lane"
    return "register"


def unit(name, cell):
    if cell == "port":
        return "ports"
    instance = name.rsplit("/", 1)[0]
    if cell == "bdu_lane":
        return "lane pins"
    return instance.split(".", 1)[0] if "." in instance else "(top level)"


def read(path):
    try:
        with open(path, newline="") as channel:
            rows = list(csv.reader(channel, delimiter="\t"))
    except OSError as error:
        raise Fault(f"{path}: {error.strerror}")
    if not rows or rows[0] != COLUMNS:
        raise Fault(f"{path}: no header {' '.join(COLUMNS)}")
    if len(rows) < 2 or rows[-1][0] != "end" or rows[-1][1:] != [str(len(rows) - 2)]:
        raise Fault(f"{path}: no closing line with the count of {len(rows) - 2} endpoints")
    endpoints = []
    for number, row in enumerate(rows[1:-1], 2):
        if len(row) != len(COLUMNS):
            raise Fault(f"{path}:{number}: {len(row)} fields, {len(COLUMNS)} expected")
        try:
            slack = float(row[0])
        except ValueError:
            raise Fault(f"{path}:{number}: slack {row[0]!r} is not a number")
        endpoints.append((slack, *row[1:]))
    return endpoints


def table(endpoints, margin):
    groups = defaultdict(list)
    for slack, clocks, start, start_cell, end, end_cell in endpoints:
        if slack >= margin:
            continue
        path_class = f"{kind(start_cell)} to {kind(end_cell)}"
        if clocks != "clk>clk":
            path_class += f" ({clocks.replace('>', ' to ')})"
        groups[(unit(end, end_cell), path_class)].append(slack)
    rows = []
    for (unit_name, path_class), slacks in groups.items():
        failing = [s for s in slacks if s < 0.0]
        rows.append((min(slacks), unit_name, path_class, len(failing), sum(failing), len(slacks)))
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="endpoint slacks written by the stage (tab separated)")
    parser.add_argument("--margin", type=float, default=0.3, help="also count endpoints below this slack (ns)")
    args = parser.parse_args()
    try:
        endpoints = read(args.endpoints)
    except Fault as fault:
        print(f"FAULT {fault}", file=sys.stderr)
        return 1
    print(f"| Unit | Path class | Failing | TNS (ns) | Worst (ns) | Below {args.margin:g} ns |")
    print("|---|---|---|---|---|---|")
    for worst, unit_name, path_class, failing, total, near in table(endpoints, args.margin):
        print(f"| {unit_name} | {path_class} | {failing} | {total:.3f} | {worst:+.3f} | {near} |")
    failing = [e[0] for e in endpoints if e[0] < 0.0]
    print(f"\n{len(failing)} failing endpoints, TNS {sum(failing):.3f} ns, worst "
          f"{min([e[0] for e in endpoints], default=float('nan')):+.3f} ns of {len(endpoints)} listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
