#!/usr/bin/env python3
"""Placed instances of routed layouts, as the specification counts them:
cells in the rows (logic, buffers, flops, clock gates, taps), without fill,
macros and slice instances. The block's figure is eight slices and the top.

usage: placed_instances.py --slice SLICE.def --top TOP.def
"""
import argparse
import re
import sys

NOT_PLACED = ("FILLER", "fakeram", "fakeregfile", "zmc_slice")


def count(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("FAIL cannot read %s: %s" % (path, error))
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit("FAIL %s has no COMPONENTS section" % path)
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.M)
    declared = int(re.search(r"COMPONENTS\s+(\d+)", text[start:end]).group(1))
    if declared != len(masters):
        sys.exit("FAIL %s declares %d components, %d read" % (path, declared, len(masters)))
    return sum(1 for master in masters if not master.startswith(NOT_PLACED))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    slice_count, top_count = count(args.slice), count(args.top)
    print("FIGURE placed_instances_slice %d" % slice_count)
    print("FIGURE placed_instances_top %d" % top_count)
    print("FIGURE placed_instances_block %d (8 x %d + %d)" % (8 * slice_count + top_count, slice_count, top_count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
