#!/usr/bin/env python3
"""Static IR drop of a slice and the top together, against the specification's 3%.

The levels' drops add, since a slice's rails hang from the top's grid. Each
figure is the sign-off's ir_drop_pct of that level's whole run. Where the
sign-off could not run the top's ir check at all, the top's figure comes from
the results of checks/top_power.tcl (--top-check).

usage: ir_sum.py --slice REPORT.json --top REPORT.json [--top-check RESULTS.json] [--limit 3.0]
"""
import argparse
import json
import sys


def read(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit("FAIL cannot read %s: %s" % (path, error))


def drop(path, report=None):
    report = report or read(path)
    ir = report.get("checks", {}).get("ir")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not ir or ir.get("status") != "pass" or figure is None:
        sys.exit("FAIL %s has no passed ir check with a figure" % path)
    return float(figure)


def unrun(report):
    ir = report.get("checks", {}).get("ir")
    return (not ir or ir.get("status") == "error") and "ir_drop_pct" not in report.get("figures", {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-check")
    parser.add_argument("--limit", type=float, default=3.0)
    args = parser.parse_args()
    slice_drop = drop(args.slice)
    top_report = read(args.top)
    top_source = args.top
    if args.top_check and unrun(top_report):
        top_source = args.top_check
        top_drop = drop(args.top_check)
    else:
        top_drop = drop(args.top, top_report)
    total = slice_drop + top_drop
    print("FIGURE ir_drop_pct_slice_plus_top %.3f (slice %.3f, top %.3f from %s)" % (total, slice_drop, top_drop, top_source))
    if total > args.limit:
        print("FAIL IR drop of slice and top is %.3f%%, above %.1f%%" % (total, args.limit))
        return 1
    print("PASS IR drop of slice and top is %.3f%%" % total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
