#!/usr/bin/env python3
"""Idle against full-load standard-cell power, from two power runs of the sign-off.

Each run is the sign-off's power check over one window of the workload run
(the bench's load and idle phases). Standard-cell power is the sum over the
run's instances that are not macros or hardened blocks. The specification
allows idle power of at most 15% of full-load power. Where the sign-off can't
run a level's power check, --check takes both figures from the results of
checks/top_power.tcl instead.

usage: idle_power.py --level NAME --load DIR --idle DIR [--limit 15] [--macro PATTERN ...]
       idle_power.py --level NAME --check RESULTS.json [--limit 15]

With --figures, the shares are printed for the record and not judged: the
target is the block's, and a level's own share is no verdict.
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
    return total, "window %s ns" % window


def own_check(path):
    try:
        results = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit("FAIL cannot read %s: %s" % (path, error))
    figures = results.get("figures", {})
    if "load_cell_power_mw" not in figures or "idle_cell_power_mw" not in figures:
        sys.exit("FAIL %s has no load and idle standard-cell power" % path)
    window = "from %s" % path
    return figures["load_cell_power_mw"] * 1e-3, window, figures["idle_cell_power_mw"] * 1e-3, window


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--load")
    parser.add_argument("--idle")
    parser.add_argument("--check")
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--macro", action="append", default=["fake*", "zmc_slice"])
    parser.add_argument("--block", action="store_true",
                        help="judge the whole block: the top (--check) and --copies slices (--load, --idle)")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--figures", action="store_true",
                        help="print the figures only, with no verdict against the limit")
    args = parser.parse_args()

    # The specification's figure is the block's: every copy of the slice runs
    # the same workload as the one the slice's runs simulate.
    if args.block:
        if not (args.check and args.load and args.idle):
            parser.error("--block needs --check for the top and --load and --idle for the slice")
        top_load, _, top_idle, _ = own_check(args.check)
        slice_load, _ = standard_cell_watts(args.load, args.macro)
        slice_idle, _ = standard_cell_watts(args.idle, args.macro)
        load = top_load + args.copies * slice_load
        idle = top_idle + args.copies * slice_idle
        if load <= 0.0:
            sys.exit("FAIL full-load standard-cell power is %g W" % load)
        share = 100.0 * idle / load
        print("FIGURE load_cell_power_mw_%s %.4f (top %.4f, %d slices of %.4f)"
              % (args.level, load * 1e3, top_load * 1e3, args.copies, slice_load * 1e3))
        print("FIGURE idle_cell_power_mw_%s %.4f (top %.4f, %d slices of %.4f)"
              % (args.level, idle * 1e3, top_idle * 1e3, args.copies, slice_idle * 1e3))
        print("FIGURE idle_power_pct_%s %.2f" % (args.level, share))
        if share > args.limit:
            print("FAIL idle power of %s is %.2f%% of full load, above %.1f%%" % (args.level, share, args.limit))
            return 1
        print("PASS idle power of %s is %.2f%% of full load" % (args.level, share))
        return 0

    if args.check:
        load, load_ns, idle, idle_ns = own_check(args.check)
    elif args.load and args.idle:
        load, load_ns = standard_cell_watts(args.load, args.macro)
        idle, idle_ns = standard_cell_watts(args.idle, args.macro)
    else:
        parser.error("give --load and --idle, or --check")
    if load <= 0.0:
        sys.exit("FAIL full-load standard-cell power is %g W" % load)
    share = 100.0 * idle / load
    print("FIGURE load_cell_power_mw_%s %.4f (%s)" % (args.level, load * 1e3, load_ns))
    print("FIGURE idle_cell_power_mw_%s %.4f (%s)" % (args.level, idle * 1e3, idle_ns))
    print("FIGURE idle_power_pct_%s %.2f" % (args.level, share))
    if args.figures:
        return 0
    if share > args.limit:
        print("FAIL idle power of %s is %.2f%% of full load, above %.1f%%" % (args.level, share, args.limit))
        return 1
    print("PASS idle power of %s is %.2f%% of full load" % (args.level, share))
    return 0


if __name__ == "__main__":
    sys.exit(main())
