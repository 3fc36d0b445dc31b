#!/usr/bin/env python3
"""Functional patch of a routed level from two synthesized netlists.

Compares every sink (flop D pin, macro input, output port) of the old and
the new synthesized netlist by random simulation over the same boundary
signals (flop and macro outputs and input ports, which pair by name), and
writes the new netlist's fan-in cones of the sinks that differ as edits for
the routed database. Flops of the new netlist that the layout lacks are
listed for creation. The patch is proved afterwards by the equivalence check
of the patched layout against the new netlist, so a sink that simulation
calls equal but is not would fail there.

usage: cone_patch.py --old OLD.v --new NEW.v --layout LAYOUT.v --liberty LIB ... --out EDITS.tcl
"""
import argparse
import gzip
import random
import re
import sys

WORDS = 64
BITS = 64
MASK = (1 << BITS) - 1
MIN_SPLIT = 16
INVERTER = "INVx1_ASAP7_75t_R"


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Cell name -> {pin: (direction, function or None)}."""
    cells = {}
    for path in paths:
        text = open_text(path).read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            pin_starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bpin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body)]
            for pin_index, (pin_start, pin) in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1][0] if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin_start:pin_end]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin] = (direction.group(1) if direction else "input", function.group(1) if function else None)
            for bus in re.finditer(r'\bbus\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', body[bus.end():bus.end() + 2000])
                pins.setdefault(bus.group(1), (direction.group(1) if direction else "input", None))
            sequential = bool(re.search(r'\b(ff|latch|clock_gating_integrated_cell)\b', body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def pin_info(cells, master, pin):
    pins = cells[master]["pins"]
    if pin in pins:
        return pins[pin]
    return pins.get(pin.split("[")[0], ("input", None))


def python_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, function, "eval")


def read_netlist(path):
    """Instances {name: (master, {pin: net})} and ports {name: direction}."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    statements = re.findall(r"(?:\\\S+\s|[^;\\])+;", body)
    ports = {}
    buses = {}
    instances = {}
    assigns = []
    for statement in statements:
        statement = statement.strip()
        declaration = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.*);$", statement, re.S)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for name in re.findall(r"\\\S+|[\w$]+", names):
                name = name.lstrip("\\")
                if high is not None:
                    buses[name] = (int(high), int(low))
                    bits = ["%s[%d]" % (name, bit) for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                else:
                    bits = [name]
                if kind in ("input", "output"):
                    for bit in bits:
                        ports[bit] = kind
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):-1].split("=")
            assigns.append((net_name(left), net_name(right)))
            continue
        instance = re.match(r"^([\w]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*;$", statement, re.S)
        if not instance:
            sys.exit("cone_patch: cannot read statement in %s: %s" % (path, statement[:120]))
        master, name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)?[^()]*?)\s*\)", connections):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [net_name(bit) for bit in re.findall(r"\\\S+\s|[^,{}\s]+", net[1:-1])]
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            elif net_name(net) in buses:
                high, low = buses[net_name(net)]
                for bit in range(min(high, low), max(high, low) + 1):
                    pins["%s[%d]" % (pin, bit - min(high, low))] = "%s[%d]" % (net_name(net), bit)
            else:
                pins[pin] = net_name(net)
        instances[name.lstrip("\\")] = (master, pins)
    return instances, ports, assigns


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        parts = text[1:].split(None, 1)
        return parts[0] + (parts[1].replace(" ", "") if len(parts) > 1 else "")
    return text.replace(" ", "")


class Netlist:
    def __init__(self, path, cells):
        self.instances, self.ports, assigns = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                sys.exit("cone_patch: %s has no Liberty view (%s in %s)" % (master, name, path))
            for pin, net in pins.items():
                direction = pin_info(cells, master, pin)[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
        if assigns:
            sys.exit("cone_patch: assign statements are not handled (%d in %s)" % (len(assigns), path))

    def boundary(self, instance):
        master = self.instances[instance][0]
        return self.cells[master]["sequential"] or not any(
            function for direction, function in self.cells[master]["pins"].values() if direction == "output")

    def sinks(self):
        """Sink name -> net: inputs of flops and macros, and output ports."""
        result = {}
        for name, (master, pins) in self.instances.items():
            if not self.boundary(name):
                continue
            for pin, net in pins.items():
                if pin_info(self.cells, master, pin)[0] != "output":
                    result["%s/%s" % (name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                result["port/%s" % port] = port
        return result

    def source(self, net):
        """Boundary name of a net's driver, or None when a gate drives it."""
        if net not in self.driver:
            sys.exit("cone_patch: net %s has no driver" % net)
        instance, pin = self.driver[net]
        if instance == "":
            return "port/%s" % pin
        if self.boundary(instance):
            return "%s/%s" % (instance, pin)
        return None


class Simulator:
    def __init__(self, netlist, inputs):
        self.netlist = netlist
        self.inputs = inputs
        self.values = {}
        self.compiled = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.source(current)
            if source is not None:
                self.values[current] = self.inputs(source)
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[instance]
            missing = [net for input_pin, net in pins.items()
                       if pin_info(self.netlist.cells, master, input_pin)[0] != "output"
                       and net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.netlist.cells[master]["pins"][pin][1]
            if function is None:
                sys.exit("cone_patch: %s/%s has no function" % (master, pin))
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = python_function(function)
            words = []
            for word in range(WORDS):
                scope = {input_pin: self.values[net][word] for input_pin, net in pins.items()
                         if pin_info(self.netlist.cells, master, input_pin)[0] != "output"}
                words.append(eval(self.compiled[key], {}, scope) & MASK)
            self.values[current] = tuple(words)
            stack.pop()
        return self.values[net]


def cone(netlist, net, gates, reused=None):
    """Gates of the fan-in cone of net, down to the boundary or a reused net."""
    stack = [net]
    while stack:
        current = stack.pop()
        if netlist.source(current) is not None or (reused and current in reused):
            continue
        instance = netlist.driver[current][0]
        if instance in gates:
            continue
        gates.add(instance)
        master, pins = netlist.instances[instance]
        for pin, input_net in pins.items():
            if pin_info(netlist.cells, master, pin)[0] != "output":
                stack.append(input_net)


def shape(netlist, net, memo):
    """Structural hash of a net's fan-in cone, with the boundary by name."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        source = netlist.source(current)
        if source is not None:
            memo[current] = hash(("source", source))
            stack.pop()
            continue
        instance, pin = netlist.driver[current]
        master, pins = netlist.instances[instance]
        inputs = sorted((input_pin, input_net) for input_pin, input_net in pins.items()
                        if pin_info(netlist.cells, master, input_pin)[0] != "output")
        missing = [input_net for _, input_net in inputs if input_net not in memo]
        if missing:
            stack.extend(missing)
            continue
        memo[current] = hash((master, pin, tuple((input_pin, memo[input_net]) for input_pin, input_net in inputs)))
        stack.pop()
    return memo[net]


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco2")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bits", type=int, default=64,
                        help="patterns in each of the simulation's words")
    args = parser.parse_args()
    global BITS, MASK
    BITS = args.bits
    MASK = (1 << BITS) - 1

    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    layout = Netlist(args.layout, cells)
    layout_instances = layout.instances

    generator = random.Random(args.seed)
    patterns = {}

    # Half the words are uniform, the others lean to ones or to zeros, so
    # that wide conditions (a command of one kind on one set) come true
    def inputs(name):
        if name == "port/scan_en":
            return (0,) * WORDS
        if name not in patterns:
            words = []
            for word in range(WORDS):
                value = generator.getrandbits(BITS)
                if word % 4 == 1:
                    value |= generator.getrandbits(BITS) | generator.getrandbits(BITS)
                elif word % 4 == 3:
                    value &= generator.getrandbits(BITS) & generator.getrandbits(BITS)
                words.append(value)
            patterns[name] = tuple(words)
        return patterns[name]

    old_sim = Simulator(old, inputs)
    new_sim = Simulator(new, inputs)
    layout_sim = Simulator(layout, inputs)
    old_sinks = old.sinks()
    new_sinks = new.sinks()

    # Flops that the layout lacks
    new_flops = sorted(name for name, (master, _) in new.instances.items()
                       if cells[master]["sequential"] and name not in layout_instances)
    new_outputs = {"%s/%s" % (name, pin) for name in new_flops for pin in new.instances[name][1]}

    # Sinks that the old netlist lacks, that read a new flop, or whose
    # function differs in simulation. Random patterns rarely reach deep
    # control conditions, so reading new state counts as a change by itself.
    changed = []
    for sink, net in sorted(new_sinks.items()):
        gates = set()
        cone(new, net, gates)
        reads = {new.source(input_net) for gate in gates for pin, input_net in new.instances[gate][1].items()
                 if pin_info(cells, new.instances[gate][0], pin)[0] != "output"}
        reads.add(new.source(net))
        if sink not in old_sinks or reads & new_outputs or new_sim.value(net) != old_sim.value(old_sinks[sink]):
            changed.append(sink)
    removed = sorted(set(old_sinks) - set(new_sinks))
    missing = sorted(name for name in new.instances if new.boundary(name)
                     and name not in layout_instances and name not in new_flops)
    if missing:
        sys.exit("cone_patch: boundary cells of the new netlist missing from the layout: %s" % ", ".join(missing[:10]))
    removed_flops = sorted(name for name, (master, _) in old.instances.items()
                           if cells[master]["sequential"] and name not in new.instances)

    # Nets of the new cones that a gate of the layout already gives. Only
    # signatures with enough ones and zeros are matched, so that a rare
    # condition is never taken for another one. The layout is simulated
    # itself: some of its gates keep a synthesis name but no longer compute
    # what that netlist's gate did, after the flow's repair.
    signatures = {}
    complements = {}
    for net, (instance, pin) in layout.driver.items():
        if instance and not layout.boundary(instance):
            value = layout_sim.value(net)
            ones = sum(bin(word).count("1") for word in value)
            if MIN_SPLIT <= ones <= BITS * WORDS - MIN_SPLIT:
                signatures.setdefault(value, (instance, pin))
                complements.setdefault(tuple(~word & MASK for word in value), (instance, pin))
    # Structural matches are exact, so rare conditions are taken from the
    # layout too when both netlists built them from the same gates.
    old_shapes = {}
    old_shape_memo = {}
    for net, (instance, pin) in layout.driver.items():
        if instance and not layout.boundary(instance):
            old_shapes.setdefault(shape(layout, net, old_shape_memo), (instance, pin))
    new_shape_memo = {}
    reused = {}
    inverted = {}
    stack = [new_sinks[sink] for sink in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or new.source(net) is not None:
            continue
        seen.add(net)
        value = new_sim.value(net)
        if value in signatures:
            reused[net] = signatures[value]
            continue
        if value in complements:
            inverted[net] = complements[value]
            continue
        net_shape = shape(new, net, new_shape_memo)
        if net_shape in old_shapes:
            reused[net] = old_shapes[net_shape]
            continue
        master, pins = new.instances[new.driver[net][0]]
        stack.extend(input_net for pin, input_net in pins.items() if pin_info(cells, master, pin)[0] != "output")

    # Cones of the changed sinks
    gates = set()
    for sink in changed:
        cone(new, new_sinks[sink], gates, dict(reused, **inverted))

    def reference(net):
        if net in reused:
            return "pin " + tcl_quote(reused[net][0]) + " " + reused[net][1]
        source = new.source(net)
        if source is None:
            return "new " + tcl_quote(net)
        if source.startswith("port/"):
            return "port " + tcl_quote(source[5:])
        instance, pin = source.rsplit("/", 1)
        if instance in new_flops:
            return "new " + tcl_quote(net)
        return "pin " + tcl_quote(instance) + " " + pin

    with open(args.out, "w") as out:
        out.write("# Generated by eco/cone_patch.py from %s and %s\n" % (args.old, args.new))
        out.write("set patch_flops {\n")
        for name in new_flops:
            master, pins = new.instances[name]
            out.write("  {%s %s {%s}}\n" % (tcl_quote(name), master,
                      " ".join("%s {%s}" % (pin, reference(net)) for pin, net in sorted(pins.items()))))
        out.write("}\nset patch_gates {\n")
        for index, name in enumerate(sorted(gates)):
            master, pins = new.instances[name]
            out.write("  {%s %s {%s}}\n" % (tcl_quote("%s_cell_%d" % (args.prefix, index)), master,
                      " ".join("%s {%s}" % (pin, reference(net)) for pin, net in sorted(pins.items()))))
        for index, (net, (instance, pin)) in enumerate(sorted(inverted.items())):
            out.write("  {%s %s {A {pin %s %s} Y {new %s}}}\n" % (tcl_quote("%s_inv_%d" % (args.prefix, index)),
                      INVERTER, tcl_quote(instance), pin, tcl_quote(net)))
        out.write("}\nset patch_sinks {\n")
        for sink in changed:
            if sink.startswith("port/"):
                out.write("  {port %s {%s}}\n" % (tcl_quote(sink[5:]), reference(new_sinks[sink])))
                continue
            instance, pin = sink.rsplit("/", 1)
            if instance in new_flops:
                continue
            out.write("  {pin %s %s {%s}}\n" % (tcl_quote(instance), pin, reference(new_sinks[sink])))
        out.write("}\n")

        # Existing flops on the same clock source as each new flop, so that
        # a new flop can take the clock net of a neighbour
        sources = {}
        for name in new_flops:
            master, pins = new.instances[name]
            sources.setdefault(reference(pins["CLK"]), [])
        for name, (master, pins) in sorted(new.instances.items()):
            if cells[master]["sequential"] and name in layout_instances and "CLK" in pins:
                key = reference(pins["CLK"])
                if key in sources:
                    sources[key].append(name)
        out.write("set patch_clock_peers {\n")
        for key, peers in sources.items():
            if not peers:
                sys.exit("cone_patch: no flop of the layout shares the clock %s of the new flops" % key)
            out.write("  {%s} {%s}\n" % (key, " ".join(tcl_quote(peer) for peer in peers)))
        out.write("}\n")

    print("cone_patch: %d sinks compared, %d differ, %d removed, %d new flops, %d removed flops, "
          "%d gates in the new cones, %d nets taken from the layout, %d through an inverter"
          % (len(new_sinks), len(changed), len(removed), len(new_flops), len(removed_flops), len(gates),
             len(reused), len(inverted)))
    for sink in changed:
        print("changed %s" % sink)
    for sink in removed:
        print("removed %s" % sink)
    if removed_flops:
        sys.exit("cone_patch: flops removed by the change are not handled: %s" % ", ".join(removed_flops[:10]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
