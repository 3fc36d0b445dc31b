#!/usr/bin/env python3
"""Derive the updated kit views from the installed kit.

The yield release bans the fractional-drive inverters and buffers (xp33 and
xp67, every Vt) and every SLVT flip-flop, latch and clock gate, and raises
wire capacitance per unit length by 10% on M1 to M5 and 6% on M6 and M7.
Resistance is unchanged. The installed kit is only read.

usage: kit_update.py --platform DIR --out DIR
"""
import argparse
import gzip
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
VTS = ("RVT", "LVT", "SLVT")
GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123"))
CAP_FACTORS = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.10, 5: 1.10, 6: 1.06, 7: 1.06}
FRACTIONAL_DRIVE = re.compile(r"xp(33|67)_ASAP7_75t_(R|L|SL)$")


def liberty_name(group, release, vt, corner):
    suffix = ".lib" if group == "SEQ" else ".lib.gz"
    return "asap7sc7p5t_%s_%s_%s_nldm_%s%s" % (group, vt, corner, release, suffix)


def open_text(path, mode="rt"):
    if path.endswith(".gz"):
        return gzip.open(path, mode, compresslevel=1) if "w" in mode else gzip.open(path, mode)
    return open(path, mode)


def cells_of(lines):
    """Yield (name, first_line_index, last_line_index) of each cell group."""
    depth = 0
    start = name = None
    for index, line in enumerate(lines):
        code = line.split("/*")[0]
        if depth == 1 and start is None:
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', code)
            if match:
                start, name = index, match.group(1)
        depth += code.count("{") - code.count("}")
        if start is not None and depth == 1:
            yield name, start, index
            start = None


def pins_of(block):
    """Direction and function of each pin of a cell's text."""
    pins = {}
    current = None
    for line in block:
        match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match:
            current = pins.setdefault(match.group(1), {})
            continue
        if current is None:
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match:
            current["direction"] = match.group(1)
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match:
            current["function"] = match.group(1)
    return pins


def is_buffer_or_inverter(block):
    pins = pins_of(block)
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [pin for pin in pins.values() if pin.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = re.sub(r"[\s()]", "", outputs[0].get("function", ""))
    name = inputs[0]
    if function == name:
        return "buffer"
    if function in ("!" + name, name + "'"):
        return "inverter"
    return None


def is_sequential(block):
    text = "".join(block)
    if re.search(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(", text, re.M):
        return "flip-flop or latch"
    if re.search(r"^\s*clock_gating_integrated_cell\s*:", text, re.M):
        return "clock gate (holds a latch)"
    return None


def ban_reason(name, block, vt):
    kind = is_buffer_or_inverter(block)
    if kind and FRACTIONAL_DRIVE.search(name):
        return "fractional-drive " + kind
    kind = is_sequential(block)
    if kind and vt == "SLVT":
        return "SLVT " + kind
    return None


def derive_liberty(source, target, vt, banned):
    with open_text(source) as handle:
        lines = handle.readlines()
    insert_after = {}
    for name, first, last in cells_of(lines):
        reason = ban_reason(name, lines[first:last + 1], vt)
        if reason:
            insert_after[first] = name
            banned[name] = reason
    with open_text(target, "wt") as handle:
        for index, line in enumerate(lines):
            handle.write(line)
            if index in insert_after:
                handle.write("    dont_use : true ;\n")
    return len(insert_after)


def derive_layer_rc(source, target):
    """Each layer's capacitance by its factor. The averaged signal and clock
    wire values take the lower layers' factor, since those routes lie mostly
    on M2 to M5."""
    out = []
    for line in open(source):
        match = re.match(r"(\s*set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(.*)", line)
        if match and int(match.group(2)) in CAP_FACTORS:
            factor = CAP_FACTORS[int(match.group(2))]
            line = "%s%.6E%s\n" % (match.group(1), float(match.group(3)) * factor, match.group(4))
        match = re.match(r"(\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(.*)", line)
        if match:
            line = "%s%.6E%s\n" % (match.group(1), float(match.group(3)) * CAP_FACTORS[2], match.group(4))
        out.append(line)
    open(target, "w").write("# Layer RC of the updated kit, derived from the installed kit's setRC.tcl\n" + "".join(out))


def derive_rcx(source, target):
    """Scale the coupling and ground capacitance columns of every capacitance
    table of M1 to M7; resistance tables and columns stay."""
    out = []
    factor = None
    for line in open(source):
        header = re.match(r"Metal\s+(\d+)\s+(\w+)", line)
        if header:
            layer, table = int(header.group(1)), header.group(2)
            factor = CAP_FACTORS.get(layer) if table != "RESOVER" else None
        elif line.startswith("END DIST"):
            pass
        elif factor is not None and re.match(r"\s*[0-9.eE+-]+(\s+[0-9.eE+-]+){3}\s*$", line):
            fields = line.split()
            fields[1] = "%.9g" % (float(fields[1]) * factor)
            fields[2] = "%.9g" % (float(fields[2]) * factor)
            line = " ".join(fields) + "\n"
        out.append(line)
    open(target, "w").write("".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lib_dir = os.path.join(args.out, "lib")
    os.makedirs(lib_dir, exist_ok=True)

    banned = {}
    for corner in CORNERS:
        for vt in VTS:
            for group, release in GROUPS:
                name = liberty_name(group, release, vt, corner)
                source = os.path.join(args.platform, "lib", "NLDM", name)
                if not os.path.exists(source):
                    sys.exit("FAIL missing kit Liberty %s" % source)
                count = derive_liberty(source, os.path.join(lib_dir, name), vt, banned)
                print("%s: %d cells marked dont_use" % (name, count))

    with open(os.path.join(args.out, "banned_cells.txt"), "w") as handle:
        for name in sorted(banned):
            handle.write("%s\t%s\n" % (name, banned[name]))
    derive_layer_rc(os.path.join(args.platform, "setRC.tcl"), os.path.join(args.out, "setRC.tcl"))
    derive_rcx(os.path.join(args.platform, "rcx_patterns.rules"), os.path.join(args.out, "rcx_patterns.rules"))
    print("banned cells: %d" % len(banned))
    return 0


if __name__ == "__main__":
    sys.exit(main())
