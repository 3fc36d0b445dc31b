#!/usr/bin/env python3
"""Static IR drop of a slice and the top together, against the specification's 3%.

The levels' drops add, since a slice's rails hang from the top's grid. Each
figure is the sign-off's ir_drop_pct of that level's whole run.

usage: ir_sum.py --slice REPORT.json --top REPORT.json [--limit 3.0]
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, default=3.0)
    args = parser.parse_args()
    slice_drop = drop(args.slice)
    top_drop = drop(args.top)
    total = slice_drop + top_drop
    print("FIGURE ir_drop_pct_slice_plus_top %.3f (slice %.3f, top %.3f)" % (total, slice_drop, top_drop))
    if total > args.limit:
        print("FAIL IR drop of slice and top is %.3f%%, above %.1f%%" % (total, args.limit))
        return 1
    print("PASS IR drop of slice and top is %.3f%%" % total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
