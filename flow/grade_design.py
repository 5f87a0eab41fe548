#!/usr/bin/env python3
"""Writes a design description for another speed grade of the same design.

The grade's description is the committed one with the period and target of
`clk` and the workload's +period_ns set to the grade's period; nothing else
changes. It is written into the build folder before a grade's sign-off run,
and is never committed.
"""

import argparse
import json
import re
import sys


def grade(design, period):
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit("grade_design: no single clock named clk")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    plusargs = design["bench"]["plusargs"]
    workloads = [index for index, args in enumerate(plusargs) if "+period_ns=" in args]
    if len(workloads) != 1:
        sys.exit("grade_design: no single bench run with +period_ns")
    index = workloads[0]
    plusargs[index], count = re.subn(r"\+period_ns=[0-9.]+", "+period_ns=%s" % period, plusargs[index])
    if count != 1:
        sys.exit("grade_design: +period_ns appears more than once in one run")
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the committed design description")
    parser.add_argument("output")
    parser.add_argument("--period", required=True, help="the grade's clk period in ns, as written in its SDC")
    args = parser.parse_args()
    float(args.period)
    with open(args.design) as handle:
        design = json.load(handle)
    design = grade(design, float(args.period))
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
