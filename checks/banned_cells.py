#!/usr/bin/env python3
"""Count instances of the kit update's banned cells in final netlists.

usage: banned_cells.py --banned banned_cells.txt LEVEL=NETLIST [LEVEL=NETLIST ...]
"""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", required=True)
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    args = parser.parse_args()
    try:
        banned = {line.split("\t")[0] for line in open(args.banned) if line.strip()}
    except OSError as error:
        sys.exit("FAIL cannot read %s: %s" % (args.banned, error))
    if not banned:
        sys.exit("FAIL %s lists no banned cell" % args.banned)
    total = 0
    for entry in args.netlists:
        level, _, path = entry.partition("=")
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit("FAIL cannot read %s: %s" % (path, error))
        cells = re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M)
        if not any(cell.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")) for cell in cells):
            sys.exit("FAIL %s holds no kit cell instance" % path)
        found = collections.Counter(cell for cell in cells if cell in banned)
        count = sum(found.values())
        total += count
        detail = ", ".join("%d %s" % (n, cell) for cell, n in sorted(found.items()))
        print("FIGURE banned_cells_%s %d%s" % (level, count, " (" + detail + ")" if detail else ""))
    if total:
        print("FAIL %d banned instances remain" % total)
        return 1
    print("PASS no banned instance remains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
