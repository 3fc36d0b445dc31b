#!/usr/bin/env python3
"""Short excerpt of a sign-off run's report.json for runs/: the verdict, each
check's status with its failed items and notes, and the main figures.

usage: signoff_excerpt.py REPORT.json > runs/signoff_NAME.txt
"""
import json
import sys

FIGURES = ("setup_slack_ns", "hold_slack_ns", "clock_skew_ns", "clock_latency_ns", "power_mw", "ir_drop_pct",
           "ir_drop_mv", "placed_cells", "synth_cells", "die_area_um2", "die_aspect", "cells_added", "cells_removed",
           "cells_resized", "cells_moved", "nets_rerouted", "mutants_percent", "control_mutants_percent")


def main():
    try:
        report = json.load(open(sys.argv[1]))
    except (IndexError, OSError, ValueError) as error:
        sys.exit("FAIL cannot read the report: %s" % error)
    print("# Excerpt of %s, written by checks/signoff_excerpt.py" % sys.argv[1])
    print("signoff %s: %s" % (report.get("version", "?"), report["name"]))
    for name, check in report["checks"].items():
        items = check.get("items", [])
        failed = [item for item in items if item.get("status") == "fail"]
        print("%-5s %-12s %d of %d items passed" % (check["status"].upper(), name,
                                                    len(items) - len(failed), len(items)))
        for item in failed:
            print("      fail %s: %s" % (item["name"], item.get("text", "")[:200]))
    for key in FIGURES:
        if key in report["figures"]:
            value = report["figures"][key]
            value = value.get("value") if isinstance(value, dict) else value
            print("figure %s = %s" % (key, value))
    print("verdict: SIGNOFF %s" % report["verdict"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
