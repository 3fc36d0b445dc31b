#!/usr/bin/env python3
"""Utilization of a routed slice against its target and its listed miss.

Reads the utilization line of the floorplan check's log and the project's
row of signoff/pending for the release, which gives the figure that the
release was accepted at as 'NN.NN% of its rows'. Passes when the slice
meets the target and no row is left, or misses it by no more than the
row's figure (a listed miss). Fails when the slice is above the row's
figure, when it meets the target but a row is still listed, when it misses
the target with no row, and on a log or row that does not parse.

usage: listed_utilization.py --log FLOORPLAN.log --pending signoff/pending --row NAME
"""
import argparse
import re
import sys

LINE = re.compile(r"^(ok|FAIL) +utilization +([0-9]+\.[0-9]+)% \(.*target ([0-9]+(?:\.[0-9]+)?)%\)\s*$")
FIGURE = re.compile(r"^([0-9]+\.[0-9]{2})% of its rows\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--row", required=True)
    args = parser.parse_args()

    lines = [line for line in open(args.log) if re.match(r"^(ok|FAIL) +utilization ", line)]
    if len(lines) != 1:
        print("FAIL utilization: %d utilization lines in %s" % (len(lines), args.log))
        return 1
    match = LINE.match(lines[0])
    if not match:
        print("FAIL utilization: line not understood: %s" % lines[0].strip())
        return 1
    utilization = float(match.group(2))
    target = float(match.group(3))

    rows = [line for line in open(args.pending) if line.split() and line.split()[0] == args.row]
    if len(rows) > 1:
        print("FAIL utilization: %d rows named %s" % (len(rows), args.row))
        return 1
    if not rows:
        if utilization <= target:
            print("ok   utilization %.2f%%, target %.0f%%" % (utilization, target))
            return 0
        print("FAIL utilization %.2f%%, above the target of %.0f%% with no row %s" % (utilization, target, args.row))
        return 1
    reason = rows[0].split(None, 1)[1].strip() if len(rows[0].split(None, 1)) > 1 else ""
    figure = FIGURE.match(reason)
    if not figure:
        print("FAIL utilization: row %s gives no figure ('NN.NN%% of its rows'): %s" % (args.row, reason))
        return 1
    listed = float(figure.group(1))
    if utilization <= target:
        print("FAIL utilization %.2f%% meets the target of %.0f%%, but row %s is still listed"
              % (utilization, target, args.row))
        return 1
    if utilization > listed:
        print("FAIL utilization %.2f%%, above the %.2f%% that row %s lists" % (utilization, listed, args.row))
        return 1
    print("ok   utilization %.2f%%: above the target of %.0f%%, within the %.2f%% that row %s lists (listed miss)"
          % (utilization, target, listed, args.row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
