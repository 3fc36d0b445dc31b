#!/usr/bin/env python3
"""Voltage source files for the grid's drop analysis, one a net, from the bump sites.

Each line of NET.vsrc is "x, y, size, volts" in um and V, the form that
analyze_power_grid -vsrc reads. A site becomes a square of the given size
around its point on the net's top straps.

usage: bump_sources.py --bumps BUMPS.toml --net VDD=0.7 --net VSS=0 --size 1.6 --out DIR
"""
import argparse
import os
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--net", action="append", required=True, metavar="NAME=VOLTS")
    parser.add_argument("--size", type=float, required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.bumps, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        print("FAIL cannot read %s: %s" % (args.bumps, error))
        return 1

    os.makedirs(args.out, exist_ok=True)
    status = 0
    for entry in args.net:
        net, volts = entry.split("=")
        sites = sources.get(net, [])
        if not sites:
            print("FAIL %s gives no source on %s" % (args.bumps, net))
            status = 1
            continue
        off_layer = [site for site in sites if site[0] != args.layer]
        if off_layer:
            print("FAIL %d sources of %s are not on %s, such as %s" % (len(off_layer), net, args.layer, off_layer[0]))
            status = 1
            continue
        with open(os.path.join(args.out, net + ".vsrc"), "w") as handle:
            for _, x, y in sites:
                handle.write("%.3f, %.3f, %.3f, %s\n" % (x, y, args.size, volts))
        print("%s: %d sources at %s V" % (net, len(sites), volts))
    return status


if __name__ == "__main__":
    sys.exit(main())
