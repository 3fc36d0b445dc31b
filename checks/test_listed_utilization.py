#!/usr/bin/env python3
"""Cases of checks/listed_utilization.py, each on a log and a pending list
written here: the release 1.3 slice as the first ECO left it (63.50%) must
fail against a row of 62.70%."""
import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "listed_utilization.py")
LOG = ("ok   outline            14249 um2\n"
       "%s utilization        %s%% (3874.2 um2 of cells and taps over 6101.1 um2 of rows in 14249 um2 of core; target 62%%)\n")


def run(utilization, rows, verdict="FAIL"):
    with tempfile.TemporaryDirectory() as folder:
        log = os.path.join(folder, "floorplan_slice.log")
        pending = os.path.join(folder, "pending")
        with open(log, "w") as out:
            out.write(LOG % (verdict, utilization) if utilization is not None else "floorplan check: 0 ok\n")
        with open(pending, "w") as out:
            out.write("".join(row + "\n" for row in rows))
        result = subprocess.run([sys.executable, SCRIPT, "--log", log, "--pending", pending,
                                 "--row", "slice_utilization_1_3"], capture_output=True, text=True)
        return result.returncode, result.stdout


ROW = "slice_utilization_1_3  62.70% of its rows: release 1.3 slice against the 62% target"


class ListedUtilization(unittest.TestCase):
    def test_first_eco_slice_fails(self):
        self.assertEqual(run("63.50", [ROW])[0], 1)

    def test_within_the_row_passes(self):
        code, text = run("62.65", [ROW])
        self.assertEqual(code, 0, text)
        self.assertIn("listed miss", text)

    def test_equal_to_the_row_passes(self):
        self.assertEqual(run("62.70", [ROW])[0], 0)

    def test_just_above_the_row_fails(self):
        self.assertEqual(run("62.71", [ROW])[0], 1)

    def test_target_met_with_a_row_left_fails(self):
        self.assertEqual(run("61.90", [ROW], "ok  ")[0], 1)

    def test_target_met_without_a_row_passes(self):
        self.assertEqual(run("61.90", [], "ok  ")[0], 0)

    def test_miss_without_a_row_fails(self):
        self.assertEqual(run("62.50", ["slice_utilization_1_2  62.72% of its rows: release 1.2"])[0], 1)

    def test_row_without_a_figure_fails(self):
        self.assertEqual(run("62.50", ["slice_utilization_1_3  release 1.3 slice above the target"])[0], 1)

    def test_two_rows_fail(self):
        self.assertEqual(run("62.50", [ROW, ROW])[0], 1)

    def test_log_without_the_line_fails(self):
        self.assertEqual(run(None, [ROW])[0], 1)

    def test_line_that_does_not_parse_fails(self):
        self.assertEqual(run("sixty", [ROW])[0], 1)


if __name__ == "__main__":
    unittest.main()
