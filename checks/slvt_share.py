#!/usr/bin/env python3
"""Share of super-low Vt cells in a level's final netlist or DEF."""

import argparse
import collections
import os
import re
import sys

LIMIT_PCT = 35.0
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def netlist_cells(path):
    with open(path) as text:
        return re.findall(r"^\s*(\w+?)_ASAP7_75t_(R|L|SL)\s", text.read(), re.M)


def def_cells(path):
    cells = []
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                match = re.match(r"(\w+?)_ASAP7_75t_(R|L|SL)$", line.split()[2])
                if match:
                    cells.append(match.groups())
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("layout", help="final netlist (.v) or DEF (.def) of the level")
    args = parser.parse_args()

    if not os.path.isfile(args.layout):
        print(f"FAIL {args.level}: missing {args.layout}")
        return 1
    cells = def_cells(args.layout) if args.layout.endswith(".def") else netlist_cells(args.layout)

    # Fill, decap and tap cells are left out. Macros and hardened blocks have
    # no Vt and are not counted.
    counts = collections.Counter(vt for name, vt in cells if not PHYSICAL_ONLY.match(name))
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL {args.level}: no standard cells in {args.layout}")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"{args.level}: {total} cells, " +
          ", ".join(f"{VT_NAMES[vt]} {counts[vt]}" for vt in ("L", "R", "SL")))
    print(f"FIGURE slvt_pct_{args.level} {share:.1f}")
    if share > LIMIT_PCT:
        print(f"FAIL {args.level}: SLVT share {share:.1f}% is above {LIMIT_PCT:.0f}%")
        return 1
    print(f"ok {args.level}: SLVT share {share:.1f}% of at most {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
