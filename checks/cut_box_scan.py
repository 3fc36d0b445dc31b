#!/usr/bin/env python3
"""Disconnect the scan pins of hardened-block instances in a flat Verilog file.

Used for the functional equivalence of a stitched top: the chains are built
after synthesis, so a block's scan_in is fed by a spine flop in the netlist and
by a port or another block in the RTL. With scan_en held low neither matters,
so both designs get the block's scan_in tied low and its scan_out open.

usage: cut_box_scan.py MODULE FILE [FILE ...]   (files are edited in place)
"""
import re
import sys


def close_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def cut(text, module, width):
    pieces = []
    position = 0
    count = 0
    for match in re.finditer(r"\b%s\s+\\?\S+\s*\(" % re.escape(module), text):
        if match.start() < position:
            continue
        body_start = match.end() - 1
        body_end = close_paren(text, body_start)
        body = text[body_start:body_end + 1]
        for pin, value in (("scan_in", "%d'b0" % width), ("scan_out", "")):
            found = re.search(r"\.%s\s*\(" % pin, body)
            if not found:
                raise ValueError("instance without .%s" % pin)
            end = close_paren(body, found.end() - 1)
            body = body[:found.start()] + ".%s(%s)" % (pin, value) + body[end + 1:]
        pieces.append(text[position:body_start])
        pieces.append(body)
        position = body_end + 1
        count += 1
    pieces.append(text[position:])
    return "".join(pieces), count


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    module = sys.argv[1]
    counts = []
    for path in sys.argv[2:]:
        text = open(path).read()
        new_text, count = cut(text, module, 8)
        if count == 0:
            sys.exit("%s: no instance of %s" % (path, module))
        open(path, "w").write(new_text)
        counts.append(count)
    if len(set(counts)) != 1:
        sys.exit("instance counts differ: %s" % counts)
    print("scan pins cut on %d instances of %s in each file" % (counts[0], module))


if __name__ == "__main__":
    main()
