#!/usr/bin/env python3
"""Idle against full-load standard-cell power, from two power runs of the sign-off.

Each run is the sign-off's power check over one window of the workload run
(the bench's load and idle phases). Standard-cell power is the sum over the
run's instances that are not macros or hardened blocks. The specification
allows idle power of at most 15% of full-load power.

usage: idle_power.py --level NAME --load DIR --idle DIR [--limit 15] [--macro PATTERN ...]
"""
import argparse
import csv
import fnmatch
import json
import os
import sys


def standard_cell_watts(folder, macros):
    table = os.path.join(folder, "power", "instances.tsv")
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(table) or not os.path.isfile(report):
        sys.exit("FAIL no power run in %s" % folder)
    power = json.load(open(report)).get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        sys.exit("FAIL the power check in %s did not pass" % folder)
    total = 0.0
    rows = 0
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            if any(fnmatch.fnmatch(row["cell"], pattern) for pattern in macros):
                continue
            total += float(row["total_w"])
    if rows == 0:
        sys.exit("FAIL %s lists no instance" % table)
    window = json.load(open(report)).get("figures", {}).get("workload_ns")
    return total, window


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--load", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--macro", action="append", default=["fake*", "zmc_slice"])
    args = parser.parse_args()

    load, load_ns = standard_cell_watts(args.load, args.macro)
    idle, idle_ns = standard_cell_watts(args.idle, args.macro)
    if load <= 0.0:
        sys.exit("FAIL full-load standard-cell power is %g W" % load)
    share = 100.0 * idle / load
    print("FIGURE load_cell_power_mw_%s %.4f (window %s ns)" % (args.level, load * 1e3, load_ns))
    print("FIGURE idle_cell_power_mw_%s %.4f (window %s ns)" % (args.level, idle * 1e3, idle_ns))
    print("FIGURE idle_power_pct_%s %.2f" % (args.level, share))
    if share > args.limit:
        print("FAIL idle power of %s is %.2f%% of full load, above %.1f%%" % (args.level, share, args.limit))
        return 1
    print("PASS idle power of %s is %.2f%% of full load" % (args.level, share))
    return 0


if __name__ == "__main__":
    sys.exit(main())
