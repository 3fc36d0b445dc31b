#!/usr/bin/env python3
"""Smallest functional patch of a routed level: rectification points.

Where eco/cone_patch.py copies the whole new fan-in cone of every register
input that changed, this generator looks for the nets of the layout at
which the change enters, and changes only those. Both the layout's netlist
and the new synthesized netlist are simulated over the same random values
of the boundary (flop and macro outputs and input ports, which pair by
name). For a net L of the layout, two more simulations of L's fan-out cone,
with L forced to 0 and to 1, give for every pattern the values of L under
which each register input of that cone takes the new netlist's value. L is
a rectification point when every pattern has such a value and the values
that some pattern needs form a function that the layout can give cheaply:

  rewire  an existing net of the layout (no gate)
  gate    L AND X, L OR X, with X an existing net or its complement (one
          gate, and an inverter for the complement)
  cone    a net of the new netlist, or L AND / OR such a net, whose fan-in
          is copied down to nets that the layout already gives

The point that sets the most register inputs right, then the cheapest, is
taken, its loads move to the new function, and the search repeats until
every register input agrees. Register inputs named by --whole-cones take
the new netlist's whole cone at their own pin instead.

Random values rarely make two fields equal, so a point can agree on every
pattern and still be wrong. Each register input that the patch can reach is
therefore proved equal to the new netlist's by Z3, over free values of the
boundary; a counterexample becomes one more pattern and the search starts
again. The patched layout is proved equal to the new RTL by the equivalence
check afterwards.

The output has the format of eco/cone_patch.py: gates to add, and the load
pins to move, for eco/functional_eco.tcl.

usage: rectify_patch.py --new NEW.v --layout LAYOUT.v --liberty LIB ... --prefix P --out EDITS.tcl
       [--whole-cones REGEX]
"""
import argparse
import os
import random
import re
import subprocess
import tempfile
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cone_patch  # noqa: E402
from cone_patch import read_liberty, pin_info, read_netlist  # noqa: E402

INVERTER = "INVx1_ASAP7_75t_R"
GATES = {"and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R"}
MIN_SPLIT = 16


def pythonize(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


class Model:
    """A netlist with its gates in order and the values of every net."""

    def __init__(self, path, cells, words, mask, inputs):
        self.instances, self.ports, assigns = read_netlist(path)
        if assigns:
            sys.exit("rectify_patch: assign statements are not handled (%d in %s)" % (len(assigns), path))
        self.cells = cells
        self.words = words
        self.mask = mask
        self.inputs = inputs
        self.functions = {}
        self.rebuild()

    def boundary(self, name):
        master = self.instances[name][0]
        return self.cells[master]["sequential"] or not any(
            function for direction, function in self.cells[master]["pins"].values() if direction == "output")

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            pins = self.cells[master]["pins"]
            text = pins[pin][1]
            if text is None:
                sys.exit("rectify_patch: %s/%s has no function" % (master, pin))
            names = sorted(p for p, (direction, _) in pins.items() if direction != "output")
            expression = re.sub(r"\b1\b", "MASK", pythonize(text))
            self.functions[key] = (names, eval("lambda %s: (%s) & MASK" % (", ".join(names), expression),
                                               {"MASK": self.mask}))
        return self.functions[key]

    def rebuild(self):
        """Drivers, loads, the gates in order and every net's value."""
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            if master not in self.cells:
                sys.exit("rectify_patch: %s has no Liberty view (%s)" % (master, name))
            for pin, net in pins.items():
                if pin_info(self.cells, master, pin)[0] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
        self.gates = [name for name in self.instances if not self.boundary(name)]
        order = {}
        for start in self.gates:
            if start in order:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in order:
                    continue
                if expanded:
                    order[name] = len(order)
                    continue
                stack.append((name, True))
                master, pins = self.instances[name]
                for pin, net in pins.items():
                    if pin_info(self.cells, master, pin)[0] == "output":
                        continue
                    source = self.driver.get(net)
                    if source is None:
                        sys.exit("rectify_patch: net %s has no driver" % net)
                    if source[0] and source[0] not in order and not self.boundary(source[0]):
                        stack.append((source[0], False))
        self.order = order
        self.gates.sort(key=order.get)
        self.values = {}
        for net, (instance, pin) in self.driver.items():
            if instance == "":
                self.values[net] = self.inputs("port/%s" % pin)
            elif self.boundary(instance):
                self.values[net] = self.inputs("%s/%s" % (instance, pin))
        for name in self.gates:
            self.evaluate(name, self.values)

    def evaluate(self, name, values, overrides=None):
        master, pins = self.instances[name]
        for pin, net in pins.items():
            if pin_info(self.cells, master, pin)[0] != "output":
                continue
            names, function = self.function(master, pin)
            sources = []
            for input_pin in names:
                net_in = pins[input_pin]
                if overrides is not None and net_in in overrides:
                    sources.append(overrides[net_in])
                else:
                    sources.append(values[net_in])
            if sources:
                result = tuple(function(*column) for column in zip(*sources))
            else:
                result = (function(),) * self.words
            if overrides is not None:
                overrides[net] = result
            else:
                values[net] = result

    def sinks(self):
        """Sink name -> net: inputs of flops, clock gates and macros, and output ports."""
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

    def fanout_gates(self, net, limit):
        """Gates of the fan-out cone of net in order, or None past limit."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for name, _ in self.loads.get(current, ()):
                if name in seen or self.boundary(name):
                    continue
                seen.add(name)
                if len(seen) > limit:
                    return None
                master, pins = self.instances[name]
                stack.extend(n for p, n in pins.items() if pin_info(self.cells, master, p)[0] == "output")
        return sorted(seen, key=self.order.get)

    def forced(self, net, value, gates):
        overrides = {net: value}
        for name in gates:
            self.evaluate(name, self.values, overrides)
        return overrides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the patch's cells and nets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--words", type=int, default=8)
    parser.add_argument("--bits", type=int, default=8192, help="patterns in each word")
    parser.add_argument("--fanout-limit", type=int, default=4000,
                        help="largest fan-out cone, in gates, of a candidate point")
    parser.add_argument("--max-points", type=int, default=16)
    parser.add_argument("--scan-ports", nargs="*", default=["scan_out"],
                        help="output ports of the scan chains, which the synthesized netlist ties low")
    parser.add_argument("--whole-cones", default="",
                        help="register inputs (a regular expression over INSTANCE/PIN) that take their whole new cone")
    parser.add_argument("--attempts", type=int, default=8,
                        help="searches, each with the counterexamples of the proofs before it")
    parser.add_argument("--proof-timeout", type=int, default=120, help="seconds for each register input's proof")
    args = parser.parse_args()
    cells = read_liberty(args.liberty)
    counterexamples = []
    for attempt in range(1, args.attempts + 1):
        print("rectify_patch: search %d, with %d counterexamples" % (attempt, len(counterexamples)))
        found = search(args, cells, counterexamples)
        new, layout, target, verify = found["new"], found["layout"], found["target"], found["verify"]
        failed, undecided, proved = [], [], 0
        for key in sorted(verify):
            answer = prove_sink(new, layout, key, found["new_sinks"], args.proof_timeout)
            if answer is None:
                undecided.append(key)
            elif answer is not True:
                failed.append(key)
                counterexamples.append(answer)
                break
            else:
                proved += 1
        print("rectify_patch: %d of %d register inputs in the patch's reach proved, %d differ, %d undecided"
              % (proved, len(verify), len(failed), len(undecided)))
        if not failed:
            break
        print("counterexample at %s/%s" % failed[0])
    else:
        sys.exit("rectify_patch: no patch after %d searches" % args.attempts)
    if undecided:
        sys.exit("rectify_patch: undecided proofs: %s" % ", ".join("%s/%s" % key for key in undecided[:10]))
    write_patch(args, cells, found)
    return 0


def search(args, cells, counterexamples):
    """Simulate both netlists and patch the layout's model until every
    register input agrees; the counterexamples fill the first bits."""
    words = args.words
    mask = (1 << args.bits) - 1
    cone_patch.WORDS = words
    cone_patch.BITS = args.bits
    cone_patch.MASK = mask

    generator = random.Random(args.seed)
    patterns = {}

    # Of each eight words, two are uniform, one leans to ones and one to
    # zeros, so that wide conditions come true. In the other four every
    # input takes the word's common value, alone or with a few bits flipped
    # at random (one in 4, 16 or 256), so that two fields are often equal:
    # the equal and full comparisons of counters are then tried. The scan
    # enable is held off.
    common = [generator.getrandbits(args.bits) for _ in range(words)]

    def noise(ands):
        value = mask
        for _ in range(ands):
            value &= generator.getrandbits(args.bits)
        return value

    def inputs(name):
        if name == "port/scan_en":
            return (0,) * words
        if name not in patterns:
            values = []
            for word in range(words):
                kind = word % 8
                value = generator.getrandbits(args.bits)
                if kind == 1:
                    value |= generator.getrandbits(args.bits) | generator.getrandbits(args.bits)
                elif kind == 3:
                    value &= generator.getrandbits(args.bits) & generator.getrandbits(args.bits)
                elif kind == 4:
                    value = common[word]
                elif kind == 5:
                    value = common[word] ^ noise(2)
                elif kind == 6:
                    value = common[word] ^ noise(4)
                elif kind == 7:
                    value = common[word] ^ noise(8)
                values.append(value)
            for bit, example in enumerate(counterexamples):
                if name in example:
                    values[0] = values[0] & ~(1 << bit) | (int(example[name]) << bit)
            patterns[name] = tuple(values)
        return patterns[name]

    new = Model(args.new, cells, words, mask, inputs)
    layout = Model(args.layout, cells, words, mask, inputs)
    new_sinks = new.sinks()
    layout_sinks = layout.sinks()
    missing = sorted(set(new_sinks) - set(layout_sinks))
    if missing:
        sys.exit("rectify_patch: sinks of the new netlist missing from the layout: %s" % ", ".join(missing[:10]))
    new_boundary = {name for name in new.instances if new.boundary(name)}
    lacking = sorted(name for name in new_boundary if name not in layout.instances)
    if lacking:
        sys.exit("rectify_patch: new flops or macros are not handled: %s" % ", ".join(lacking[:10]))
    # Sink pin -> target value, keyed by (instance, pin) of the layout
    target = {}
    # Clock pins are left out: the layout's clock tree may clone the clock
    # gates, whose outputs then pair with no gate of the new netlist. So are
    # the scan outputs, which the chains of the layout drive.
    for sink, net in new_sinks.items():
        instance, pin = sink.rsplit("/", 1)
        if pin == "CLK" or (instance == "port" and pin.split("[")[0] in args.scan_ports):
            continue
        target[(instance, pin)] = new.values[net]

    def sink_value(instance, pin):
        if instance == "port":
            return layout.values[pin]
        return layout.values[layout.instances[instance][1][pin]]

    def mismatched():
        return sorted(key for key, value in target.items() if sink_value(*key) != value)

    first = mismatched()
    print("rectify_patch: %d sinks compared, %d differ" % (len(target), len(first)))
    for instance, pin in first:
        print("changed %s/%s" % (instance, pin))

    gates_out = []
    moves = []
    added_nets = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return "%s_%s_%d" % (args.prefix, kind, counter[0])

    def fresh_net():
        counter[0] += 1
        return "r%d" % counter[0]

    points = 0
    while True:
        wrong = mismatched()
        if not wrong:
            break
        if points == args.max_points:
            sys.exit("rectify_patch: %d sinks still differ after %d points" % (len(wrong), points))
        wrong_set = set(wrong)

        # Candidates: gate outputs of the layout in the fan-in of a sink that differs
        candidates = set()
        stack = [layout.instances[i][1][p] if i != "port" else p for i, p in wrong]
        while stack:
            net = stack.pop()
            if net in candidates:
                continue
            instance, _ = layout.driver[net]
            if instance == "" or layout.boundary(instance):
                continue
            candidates.add(net)
            master, pins = layout.instances[instance]
            stack.extend(n for p, n in pins.items() if pin_info(cells, master, p)[0] != "output")

        # Values of the layout's nets for the searches, with enough ones and zeros
        signatures = []
        for net, value in layout.values.items():
            ones = sum(bin(word).count("1") for word in value)
            if MIN_SPLIT <= ones <= args.bits * words - MIN_SPLIT:
                signatures.append((net, value))
        # Nets of the new netlist in the fan-in of the differing sinks
        new_candidates = set()
        stack = [new_sinks["%s/%s" % key] if key[0] != "port" else key[1] for key in wrong]
        while stack:
            net = stack.pop()
            if net in new_candidates:
                continue
            instance, _ = new.driver[net]
            if instance == "" or new.boundary(instance):
                continue
            new_candidates.add(net)
            master, pins = new.instances[instance]
            stack.extend(n for p, n in pins.items() if pin_info(cells, master, p)[0] != "output")
        exact = {}
        for net, value in layout.values.items():
            exact.setdefault(value, net)

        def copy_cost(net, memo):
            """Gates needed to build a new netlist's net from layout nets."""
            if net in memo:
                return memo[net]
            value = new.values[net]
            instance, _ = new.driver[net]
            if value in exact:
                memo[net] = (0, set())
            elif instance == "" or new.boundary(instance):
                memo[net] = (None, set())
            else:
                master, pins = new.instances[instance]
                gates = {instance}
                for p, n in pins.items():
                    if pin_info(cells, master, p)[0] == "output":
                        continue
                    cost, sub = copy_cost(n, memo)
                    if cost is None:
                        memo[net] = (None, set())
                        return memo[net]
                    gates |= sub
                memo[net] = (len(gates), gates)
            return memo[net]

        def fits(value, one, zero):
            return all((v & z) == 0 and (~v & o & mask) == 0 for v, o, z in zip(value, one, zero))

        best = None
        memo = {}
        valid_points = 0
        # Register inputs named by --whole-cones take the new netlist's whole
        # cone at their own pin, built from layout nets of equal value
        forced = [key for key in wrong if key[0] != "port" and args.whole_cones
                  and re.fullmatch(args.whole_cones, "%s/%s" % key)]
        if forced:
            instance, pin = forced[0]
            net = layout.instances[instance][1][pin]
            other = new_sinks["%s/%s" % forced[0]]
            cost, cone = copy_cost(other, memo)
            if cost is None:
                sys.exit("rectify_patch: the cone of %s/%s cannot be built" % forced[0])
            best = ((-1, cost, 0), net, ("cone", "alone", other, cone), 1)
            candidates = set()
        for net in sorted(candidates):
            gates = layout.fanout_gates(net, args.fanout_limit)
            if gates is None:
                continue
            covered = {(i, p) for n in [net] + [n for g in gates for p2, n in layout.instances[g][1].items()
                                              if pin_info(cells, layout.instances[g][0], p2)[0] == "output"]
                       for i, p in layout.loads.get(n, ()) if (i, p) in target}
            if not covered & wrong_set:
                continue
            zeros = layout.forced(net, (0,) * words, gates)
            ones_ = layout.forced(net, (mask,) * words, gates)
            need1 = [0] * words
            need0 = [0] * words
            impossible = False
            for instance, pin in covered:
                sink_net = layout.instances[instance][1][pin]
                s0 = zeros.get(sink_net, layout.values[sink_net])
                s1 = ones_.get(sink_net, layout.values[sink_net])
                t = target[(instance, pin)]
                for w in range(words):
                    ok0 = ~(s0[w] ^ t[w]) & mask
                    ok1 = ~(s1[w] ^ t[w]) & mask
                    if (ok0 | ok1) != mask:
                        impossible = True
                        break
                    need1[w] |= ok1 & ~ok0 & mask
                    need0[w] |= ok0 & ~ok1 & mask
                if impossible:
                    break
            if impossible or any(a & b for a, b in zip(need0, need1)):
                continue
            valid_points += 1
            fixed = len(covered & wrong_set)
            current = layout.values[net]
            options = []
            # rewire to an existing net
            for other, value in signatures:
                if other != net and fits(value, need1, need0):
                    options.append((0, ("rewire", other)))
                    break
            # L and X, L or X
            and_ok = all((n1 & ~c) == 0 for n1, c in zip(need1, current))
            or_ok = all((n0 & c) == 0 for n0, c in zip(need0, current))
            forms = []
            if and_ok:
                forms.append(("and", need1, [n0 & c for n0, c in zip(need0, current)]))
            if or_ok:
                forms.append(("or", [n1 & ~c & mask for n1, c in zip(need1, current)], need0))
            for kind, one, zero in forms:
                for other, value in signatures:
                    if other == net:
                        continue
                    if fits(value, one, zero):
                        options.append((1, ("gate", kind, other, False)))
                        break
                    if fits(tuple(~v & mask for v in value), one, zero):
                        options.append((2, ("gate", kind, other, True)))
                        break
            # a net of the new netlist, alone or with L
            for kind, one, zero in [("alone", need1, need0)] + forms:
                for other in sorted(new_candidates):
                    if fits(new.values[other], one, zero):
                        cost, cone = copy_cost(other, memo)
                        if cost is not None:
                            options.append((cost + (0 if kind == "alone" else 1), ("cone", kind, other, cone)))
            if not options:
                continue
            cost, choice = min(options, key=lambda option: option[0])
            key = (-fixed, cost, len(gates))
            if best is None or key < best[0]:
                best = (key, net, choice, fixed)
        if best is None:
            sys.exit("rectify_patch: no rectification point for %d sinks (%d points fit, none buildable)"
                     % (len(wrong), valid_points))
        (_, cost, _), net, choice, fixed = best
        points += 1

        # Build the chosen function and move the loads of the point to it
        loads = list(layout.loads.get(net, ()))

        def add_gate(master, pins, output_pin, output_net):
            name = fresh("cell")
            layout.instances[name] = (master, dict(pins))
            gates_out.append((name, master, pins))
            added_nets[output_net] = output_net
            return output_net

        def built_from_new(other):
            """Copy the cone of a new netlist's net; returns the layout net."""
            value = new.values[other]
            if value in exact:
                return exact[value]
            instance, _ = new.driver[other]
            master, pins = new.instances[instance]
            connections = {}
            output_net = None
            for p, n in pins.items():
                if pin_info(cells, master, p)[0] == "output":
                    if n == other:
                        output_net = "n%s" % n.strip("\\").replace(" ", "")
                        connections[p] = output_net
                    continue
                connections[p] = built_from_new(n)
            if output_net is None:
                sys.exit("rectify_patch: %s has no output %s" % (instance, other))
            add_gate(master, connections, None, output_net)
            exact.setdefault(value, output_net)
            return output_net

        if choice[0] == "rewire":
            function_net = choice[1]
            description = "rewired to %s" % function_net
        elif choice[0] == "gate":
            _, kind, other, inverted = choice
            source = other
            if inverted:
                source = fresh_net()
                add_gate(INVERTER, {"A": other, "Y": source}, "Y", source)
            function_net = fresh_net()
            add_gate(GATES[kind], {"A": net, "B": source, "Y": function_net}, "Y", function_net)
            description = "%s with %s%s" % (kind, "not " if inverted else "", other)
        else:
            _, kind, other, cone = choice
            built = built_from_new(other)
            if kind == "alone":
                function_net = built
            else:
                function_net = fresh_net()
                add_gate(GATES[kind], {"A": net, "B": built, "Y": function_net}, "Y", function_net)
            description = "%s new %s (%d gates)" % (kind, other, len(cone))
        for instance, pin in loads:
            layout.instances[instance][1][pin] = function_net
            moves.append((instance, pin, function_net))
        layout.rebuild()
        print("point %d: %s, %d loads, %d sinks fixed, %d gates, %s"
              % (points, net, len(loads), fixed, cost, description))

    # Register inputs that the patch can reach, and those that differed
    reach = set(first)
    stack = [net for _, _, net in moves]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in layout.loads.get(net, ()):
            if (instance, pin) in target:
                reach.add((instance, pin))
            if layout.boundary(instance):
                continue
            master, pins = layout.instances[instance]
            stack.extend(n for p, n in pins.items() if pin_info(cells, master, p)[0] == "output")
    for port in layout.ports:
        if port in seen and ("port", port) in target:
            reach.add(("port", port))
    return {"new": new, "layout": layout, "target": target, "verify": reach, "new_sinks": new_sinks,
            "gates_out": gates_out, "moves": moves, "points": points, "added_nets": added_nets}


def smt_expression(function, pins):
    """A Liberty function of !, *, + and brackets as an SMT-LIB term."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+()]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() == "+":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(or %s)" % " ".join(terms)

    def conjunction():
        factors = [factor()]
        while peek() == "*":
            take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else "(and %s)" % " ".join(factors)

    def factor():
        token = take()
        if token == "!":
            return "(not %s)" % factor()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(function)
            return inner
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        return pins[token]

    result = disjunction()
    if position[0] != len(tokens):
        raise ValueError(function)
    return result


def prove_sink(new, layout, key, new_sinks, timeout):
    """True when the layout's register input equals the new netlist's for
    every value of the boundary, a counterexample (boundary name -> bit)
    when it does not, None when the solver gives no answer."""
    instance, pin = key
    sink = "%s/%s" % key
    nets = {"n": new_sinks[sink], "l": pin if instance == "port" else layout.instances[instance][1][pin]}
    boundary = {}
    lines = ["(set-logic QF_UF)"]
    definitions = []

    def name_of(model, tag, net, memo):
        if (tag, net) in memo:
            return memo[(tag, net)]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in memo:
                stack.pop()
                continue
            driver, driver_pin = model.driver[current]
            if driver == "" or model.boundary(driver):
                source = "port/%s" % driver_pin if driver == "" else "%s/%s" % (driver, driver_pin)
                if source not in boundary:
                    boundary[source] = "b%d" % len(boundary)
                memo[(tag, current)] = boundary[source]
                stack.pop()
                continue
            master, pins = model.instances[driver]
            inputs = {p: n for p, n in pins.items() if pin_info(model.cells, master, p)[0] != "output"}
            missing = [n for n in inputs.values() if (tag, n) not in memo]
            if missing:
                stack.extend(missing)
                continue
            text = model.cells[master]["pins"][driver_pin][1]
            term = smt_expression(text, {p: memo[(tag, n)] for p, n in inputs.items()})
            name = "%s%d" % (tag, len(memo))
            definitions.append("(define-fun %s () Bool %s)" % (name, term))
            memo[(tag, current)] = name
            stack.pop()
        return memo[(tag, net)]

    memo = {}
    new_term = name_of(new, "n", nets["n"], memo)
    layout_term = name_of(layout, "l", nets["l"], memo)
    lines += ["(declare-const %s Bool)" % name for name in boundary.values()]
    lines += definitions
    if "port/scan_en" in boundary:
        lines.append("(assert (not %s))" % boundary["port/scan_en"])
    lines.append("(assert (xor %s %s))" % (new_term, layout_term))
    lines.append("(check-sat)")
    names = sorted(boundary.items())
    if names:
        lines.append("(get-value (%s))" % " ".join(name for _, name in names))
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as out:
        out.write("\n".join(lines) + "\n")
        path = out.name
    try:
        result = subprocess.run(["z3", "-smt2", "-T:%d" % timeout, path], capture_output=True, text=True)
    finally:
        os.unlink(path)
    answer = result.stdout.split("\n", 1)[0].strip()
    if answer == "unsat":
        return True
    if answer != "sat":
        return None
    values = dict(re.findall(r"\((b[0-9]+) (true|false)\)", result.stdout))
    return {source: values[name] == "true" for source, name in names if name in values}


def write_patch(args, cells, found):
    layout = found["layout"]
    gates_out = found["gates_out"]
    added_nets = found["added_nets"]

    def layout_reference(net):
        if net in added_nets:
            return "new {%s}" % added_nets[net]
        instance, pin = layout.driver[net]
        if instance == "":
            return "port {%s}" % pin
        return "pin {%s} %s" % (instance, pin)

    # Loads moved more than once keep their last net
    final = {}
    for instance, pin, net in found["moves"]:
        final[(instance, pin)] = net
    with open(args.out, "w") as out:
        out.write("# Generated by eco/rectify_patch.py from %s and %s\n" % (args.layout, args.new))
        out.write("set patch_flops {\n}\nset patch_gates {\n")
        for name, master, _ in gates_out:
            pins = layout.instances[name][1]
            out.write("  {{%s} %s {%s}}\n" % (name, master, " ".join(
                "%s {%s}" % (pin, layout_reference(net) if pin_info(cells, master, pin)[0] != "output"
                              else "new {%s}" % net)
                for pin, net in sorted(pins.items()))))
        out.write("}\nset patch_sinks {\n")
        for (instance, pin), net in sorted(final.items()):
            if instance in {name for name, _, _ in gates_out}:
                continue
            out.write("  {pin {%s} %s {%s}}\n" % (instance, pin, layout_reference(net)))
        out.write("}\nset patch_clock_peers {\n}\n")
    print("rectify_patch: %d points, %d gates added, %d load pins moved"
          % (found["points"], len(gates_out), len(final)))


if __name__ == "__main__":
    sys.exit(main())
