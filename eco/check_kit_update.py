#!/usr/bin/env python3
"""Check that the derived kit differs from the installed one exactly as the
yield release states, and in nothing else.

Liberty: a 'dont_use : true ;' line after the header of exactly these cells,
in every corner: INVxp33, INVxp67 and HB1xp67 to HB4xp67 in R, L and SL, and
every cell of the SLVT sequential library. Layer RC and extraction rules:
capacitance of M1 to M5 times 1.10 and of M6 and M7 times 1.06, all else equal.

usage: check_kit_update.py --platform DIR --derived DIR
"""
import argparse
import gzip
import os
import re
import sys

FRACTIONAL = ("INVxp33", "INVxp67", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67")
FACTORS = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.10, 5: 1.10, 6: 1.06, 7: 1.06}
TOLERANCE = 1e-6
# the library releases that the flow reads
RELEASES = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
            ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))
failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def read_lines(path):
    if not os.path.exists(path):
        fail("missing %s" % path)
        return None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.readlines()


def cell_names(lines):
    return [m.group(1) for m in (re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', l) for l in lines) if m]


def check_liberty(platform, derived):
    kit = os.path.join(platform, "lib", "NLDM")
    names = sorted(n for n in os.listdir(os.path.join(derived, "lib")))
    expected_files = sorted("asap7sc7p5t_%s_%s_%s_nldm_%s" % (group, vt, corner, release)
                            for group, release in RELEASES for vt in ("RVT", "LVT", "SLVT") for corner in ("SS", "TT", "FF"))
    if names != expected_files:
        fail("derived Liberty files %d, expected %d (every group, Vt and corner)" % (len(names), len(expected_files)))
    banned_total = set()
    for name in expected_files:
        installed = read_lines(os.path.join(kit, name))
        changed = read_lines(os.path.join(derived, "lib", name))
        if installed is None or changed is None:
            continue
        suffix = {"RVT": "R", "LVT": "L", "SLVT": "SL"}[name.split("_")[2]]
        if "_SEQ_SLVT_" in name:
            expected = set(cell_names(installed))
        else:
            expected = {"%s_ASAP7_75t_%s" % (cell, suffix) for cell in FRACTIONAL} & set(cell_names(installed))
        marked = set()
        position = 0
        for line in changed:
            if position < len(installed) and line == installed[position]:
                position += 1
                continue
            previous = installed[position - 1] if position else ""
            header = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', previous)
            if line.strip() == "dont_use : true ;" and header:
                marked.add(header.group(1))
                continue
            fail("%s: unexpected line %r" % (name, line.strip()[:60]))
            break
        if position != len(installed):
            fail("%s: %d installed lines missing" % (name, len(installed) - position))
        if marked != expected:
            fail("%s: marked %s, expected %s" % (name, sorted(marked - expected) or "-", sorted(expected - marked) or "-"))
        banned_total |= marked
    print("liberty: %d files, %d cells marked dont_use" % (len(expected_files), len(banned_total)))
    return banned_total


def number_pairs(installed, changed):
    a, b = installed.split(), changed.split()
    if len(a) != len(b):
        return None
    return list(zip(a, b))


def close(value, target):
    return abs(value - target) <= TOLERANCE * max(abs(target), 1e-30)


def check_layer_rc(platform, derived):
    installed = [l for l in read_lines(os.path.join(platform, "setRC.tcl")) or [] if l.strip() and not l.startswith("#")]
    changed = [l for l in read_lines(os.path.join(derived, "setRC.tcl")) or [] if l.strip() and not l.startswith("#")]
    if len(installed) != len(changed):
        fail("setRC.tcl: %d commands, expected %d" % (len(changed), len(installed)))
        return
    for old, new in zip(installed, changed):
        pairs = number_pairs(old, new)
        layer = re.search(r"-layer\s+M(\d+)", old)
        factor = FACTORS.get(int(layer.group(1))) if layer else (FACTORS[2] if "set_wire_rc" in old else None)
        for index, (a, b) in enumerate(pairs or []):
            if a == b:
                continue
            if index > 0 and pairs[index - 1][0] == "-capacitance" and factor and close(float(b), float(a) * factor):
                continue
            fail("setRC.tcl: %r became %r" % (old.strip(), new.strip()))
            break
        if pairs is None:
            fail("setRC.tcl: %r became %r" % (old.strip(), new.strip()))
        elif factor and not any(a != b for a, b in pairs):
            fail("setRC.tcl: capacitance unchanged in %r" % old.strip())
    print("layer rc: %d commands compared" % len(installed))


def check_rcx(platform, derived):
    installed = read_lines(os.path.join(platform, "rcx_patterns.rules")) or []
    changed = read_lines(os.path.join(derived, "rcx_patterns.rules")) or []
    if len(installed) != len(changed):
        fail("rcx rules: %d lines, expected %d" % (len(changed), len(installed)))
        return
    factor = None
    scaled = 0
    for number, (old, new) in enumerate(zip(installed, changed), 1):
        header = re.match(r"Metal\s+(\d+)\s+(\w+)", old)
        if header:
            factor = FACTORS.get(int(header.group(1))) if header.group(2) != "RESOVER" else None
        fields_old, fields_new = old.split(), new.split()
        numeric = len(fields_old) == 4 and all(re.match(r"^[0-9.eE+-]+$", f) for f in fields_old)
        if not numeric or factor is None:
            if fields_old != fields_new:
                fail("rcx rules line %d changed: %r" % (number, new.strip()))
                break
            continue
        a = [float(f) for f in fields_old]
        b = [float(f) for f in fields_new] if len(fields_new) == 4 else None
        if b is None or a[0] != b[0] or a[3] != b[3] or not close(b[1], a[1] * factor) or not close(b[2], a[2] * factor):
            fail("rcx rules line %d: %r is not %r scaled by %.2f" % (number, new.strip(), old.strip(), factor))
            break
        scaled += 1
    print("rcx rules: %d lines, %d capacitance rows scaled" % (len(installed), scaled))
    if scaled == 0:
        fail("rcx rules: no capacitance row scaled")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--derived", required=True)
    args = parser.parse_args()
    check_liberty(args.platform, args.derived)
    check_layer_rc(args.platform, args.derived)
    check_rcx(args.platform, args.derived)
    if failures:
        print("KIT UPDATE CHECK FAIL: %d differences from the stated update" % len(failures))
        return 1
    print("KIT UPDATE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
