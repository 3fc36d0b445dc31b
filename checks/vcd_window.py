#!/usr/bin/env python3
"""Cut one or more time windows out of an RTL VCD for power analysis of a netlist.

Each window comes from the run's FIGURE lines (NAME_start_ns, NAME_end_ns).
The output keeps the design's own ports, the signals at the top of each
hardened block instance (its ports are the block's pins), one bit for each
register of the netlist, renamed to that register's output pin and inverted
where the pin is QN, and the gated clock of each clock gate. The timer then
propagates activity from these pins to the rest of the netlist.

usage: vcd_window.py --vcd RUN.vcd --log RUN.log --netlist FINAL.v --scope zmc_tb.dut
                     --window load OUT.vcd [--window idle OUT.vcd ...]
"""
import argparse
import re
import sys


def fail(message):
    print("FAIL %s" % message)
    sys.exit(1)


def figures(log):
    values = {}
    try:
        text = open(log).read()
    except OSError as error:
        fail("cannot read the run log: %s" % error)
    for name, value in re.findall(r"^FIGURE (\w+) (-?[\d.]+)", text, re.M):
        values[name] = float(value)
    return values


def sta_name(name):
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def registers(netlist):
    """Map RTL bit name -> (sta pin name, inverted) for each register and clock gate of a flat netlist."""
    try:
        text = open(netlist).read()
    except OSError as error:
        fail("cannot read the netlist: %s" % error)
    found = {}
    blocks = set()
    cell = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in cell.finditer(text):
        master, instance, pins = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instance = instance[1:] if instance.startswith("\\") else instance
        connected = set(re.findall(r"\.(\w+)\s*\(\s*[^\s)]", pins))
        if "_ASAP7_" not in master:
            blocks.add(instance)
            continue
        if master.startswith("ICG") and "GCLK" in connected:
            found[instance + ".GCLK"] = (sta_name(instance) + "/GCLK", False)
            continue
        if not re.match(r"(DFF|SDF|ASYNC_DFF)", master):
            continue
        cut = instance.rfind("$_")
        if cut <= 0:
            continue
        if "Q" in connected:
            pin, inverted = "Q", False
        elif "QN" in connected:
            pin, inverted = "QN", True
        else:
            continue
        found[instance[:cut]] = (sta_name(instance) + "/" + pin, inverted)
    return found, blocks


class Output:
    """One variable of the windows' VCD, fed from one input id."""

    def __init__(self, code, scope, name, width, bit=None, invert=False):
        self.code = code
        self.scope = scope
        self.name = name
        self.width = width
        self.bit = bit
        self.invert = invert

    def value(self, raw, source_width):
        if self.bit is None:
            return raw
        if len(raw) < source_width:
            raw = (raw[0] if raw[0] in "xXzZ" else "0") * (source_width - len(raw)) + raw
        bit = raw[self.bit]
        if self.invert and bit in "01":
            bit = "1" if bit == "0" else "0"
        return bit

    def line(self, value):
        if self.width == 1 and len(value) == 1:
            return value + self.code
        return "b%s %s" % (value, self.code)


def code_of(index):
    text = ""
    index += 1
    while index:
        index, digit = divmod(index - 1, 94)
        text += chr(33 + digit)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="instance of the design, dot separated")
    parser.add_argument("--window", nargs=2, action="append", required=True, metavar=("NAME", "OUT"))
    parser.add_argument("--least-share", type=float, default=99.0,
                        help="least share of the netlist's registers found in the VCD, in percent")
    args = parser.parse_args()

    values = figures(args.log)
    windows = []
    for name, out in args.window:
        start, end = values.get(name + "_start_ns"), values.get(name + "_end_ns")
        if start is None or end is None:
            fail("the run log has no FIGURE %s_start_ns and %s_end_ns" % (name, name))
        if end <= start:
            fail("window %s ends at %g ns, before its start at %g ns" % (name, end, start))
        windows.append({"name": name, "out": out, "start_ns": start, "end_ns": end})

    found, blocks = registers(args.netlist)
    if not found:
        fail("%s has no register named after the RTL" % args.netlist)
    design = args.scope.split(".")

    try:
        source = open(args.vcd, "r", errors="replace")
    except OSError as error:
        fail("cannot read the VCD: %s" % error)

    # header
    scope = []
    tick_s = None
    variables = {}
    header_tokens = []
    for line in source:
        header_tokens.extend(line.split())
        if "$enddefinitions" in line:
            break
    else:
        fail("%s has no $enddefinitions" % args.vcd)
    position = 0
    while position < len(header_tokens):
        token = header_tokens[position]
        end = header_tokens.index("$end", position)
        body = header_tokens[position + 1:end]
        position = end + 1
        if token == "$scope":
            scope.append(body[1])
        elif token == "$upscope":
            scope.pop()
        elif token == "$timescale":
            match = re.match(r"(\d+)\s*(fs|ps|ns|us)$", "".join(body))
            if not match:
                fail("cannot read the timescale %s" % " ".join(body))
            tick_s = int(match.group(1)) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}[match.group(2)]
        elif token == "$var" and body[0] in ("wire", "reg", "logic", "bit"):
            width, code, name = int(body[1]), body[2], body[3]
            msb = lsb = None
            if len(body) > 4:
                match = re.match(r"\[(-?\d+)(?::(-?\d+))?\]$", body[4])
                if match:
                    msb = int(match.group(1))
                    lsb = int(match.group(2)) if match.group(2) is not None else msb
            variables.setdefault(tuple(scope), []).append((name, width, code, msb, lsb, body[4:]))
    if tick_s is None:
        fail("%s has no timescale" % args.vcd)
    if tuple(design) not in variables:
        fail("%s has no scope %s" % (args.vcd, args.scope))

    # outputs: the design's ports, each hardened block's pins, each register bit and gated clock
    outputs = {}
    widths = {}
    count = 0
    by_name = {}
    for path, entries in variables.items():
        if list(path[:len(design)]) != design:
            continue
        relative = list(path[len(design):])
        for name, width, code, msb, lsb, rest in entries:
            widths[code] = width
            by_name[".".join(relative + [name])] = (code, width, msb, lsb)
            if not relative or (len(relative) == 1 and relative[0] in blocks):
                label = name + ("".join(" " + part for part in rest))
                outputs.setdefault(code, []).append(Output(code_of(count), tuple(relative), label, width))
                count += 1
    registers_found = 0
    gates = 0
    for rtl, (pin, inverted) in sorted(found.items()):
        bit_index = None
        entry = by_name.get(rtl)
        if entry is None:
            match = re.match(r"(.*)\[(\d+)\]$", rtl)
            if match:
                entry = by_name.get(match.group(1))
                bit_index = int(match.group(2))
        if entry is None:
            continue
        code, width, msb, lsb = entry
        if bit_index is None:
            if width != 1:
                continue
            offset = 0
        else:
            if msb is None or not (min(msb, lsb) <= bit_index <= max(msb, lsb)):
                continue
            offset = msb - bit_index if msb >= lsb else bit_index - msb
        outputs.setdefault(code, []).append(Output(code_of(count), (), pin, 1, offset, inverted))
        count += 1
        registers_found += 1
        gates += rtl.endswith(".GCLK")
    share = 100.0 * registers_found / len(found)
    print("registers and clock gates: %d of %d found in the VCD (%.1f%%), %d of them clock gates"
          % (registers_found, len(found), share, gates))
    if share < args.least_share:
        fail("only %.1f%% of the registers and clock gates are in the VCD, less than %.0f%%"
             % (share, args.least_share))

    # windows in dump ticks
    for window in windows:
        window["start"] = round(window["start_ns"] * 1e-9 / tick_s)
        window["end"] = round(window["end_ns"] * 1e-9 / tick_s)
        window["changes"] = 0
        window["state"] = "before"
    state = {}
    last = {}
    files = {}

    def open_window(window):
        handle = open(window["out"], "w")
        handle.write("$comment window %s of %s, %g to %g ns $end\n"
                     % (window["name"], args.vcd, window["start_ns"], window["end_ns"]))
        handle.write("$timescale %d fs $end\n" % round(tick_s * 1e15))
        scopes = {}
        for code, items in outputs.items():
            for item in items:
                scopes.setdefault(item.scope, []).append(item)
        for name in design:
            handle.write("$scope module %s $end\n" % name)
        for scope_path in sorted(scopes):
            for name in scope_path:
                handle.write("$scope module %s $end\n" % name)
            for item in scopes[scope_path]:
                handle.write("$var wire %d %s %s $end\n" % (item.width, item.code, item.name))
            for name in scope_path:
                handle.write("$upscope $end\n")
        for name in design:
            handle.write("$upscope $end\n")
        handle.write("$enddefinitions $end\n#%d\n$dumpvars\n" % window["start"])
        memory = last.setdefault(window["name"], {})
        for code, items in outputs.items():
            raw = state.get(code, "x")
            for item in items:
                value = item.value(raw, widths[code])
                memory[item.code] = value
                handle.write(item.line(value) + "\n")
        handle.write("$end\n")
        files[window["name"]] = handle
        window["state"] = "open"

    def close_window(window):
        handle = files.pop(window["name"])
        handle.write("#%d\n" % window["end"])
        handle.close()
        window["state"] = "closed"

    time = 0
    pending = []
    for line in source:
        if not line or line[0] in " \n$":
            continue
        head = line[0]
        if head == "#":
            time = int(line[1:])
            for window in windows:
                if window["state"] == "before" and time > window["start"]:
                    open_window(window)
                if window["state"] == "open" and time > window["end"]:
                    close_window(window)
            if all(window["state"] == "closed" for window in windows):
                break
            pending = [window for window in windows if window["state"] == "open"]
            for window in pending:
                files[window["name"]].write(line)
            continue
        if head in "bBrR":
            raw, code = line[1:].split()
        else:
            raw, code = line[0], line[1:].strip()
        if code not in outputs:
            continue
        state[code] = raw
        for window in pending:
            memory = last[window["name"]]
            handle = files[window["name"]]
            for item in outputs[code]:
                value = item.value(raw, widths[code])
                if memory[item.code] != value:
                    memory[item.code] = value
                    handle.write(item.line(value) + "\n")
                    window["changes"] += 1
    source.close()

    status = 0
    for window in windows:
        if window["state"] != "closed":
            if window["state"] == "open" and time == window["end"]:
                close_window(window)
            else:
                for handle in files.values():
                    handle.close()
                fail("the dump ends at %g ns, before window %s ends at %g ns"
                     % (time * tick_s * 1e9, window["name"], window["end_ns"]))
        print("window %s: %g to %g ns, %d value changes, %s"
              % (window["name"], window["start_ns"], window["end_ns"], window["changes"], window["out"]))
        if window["changes"] == 0:
            print("FAIL window %s has no value change" % window["name"])
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
