#!/usr/bin/env python3

import argparse
import fnmatch
import itertools
import gzip
import random
import re
import sys

WIDTH = 1 << 17
MASK = (1 << WIDTH) - 1
BLOCKS = 64
BLOCK_WIDTH = WIDTH // BLOCKS
ENVIRONMENT = {"MASK": MASK}
HELD = {"scan_en": 0, "test_mode": 0}
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK", "CK", "GCLK"}


# liberty functions and pin directions

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                opening = text.find("{", position)
                closing = text.find("}", position)
                if opening != -1 and opening < closing:
                    depth += 1
                    position = opening + 1
                else:
                    depth -= 1
                    position = closing + 1
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 4000]
                cut = re.search(r"\bpin\s*\(", chunk)
                if cut:
                    chunk = chunk[:cut.start()]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            if name not in cells:
                cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w+)'", r"~\1", expression)
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = expression.replace("v['1']", "MASK").replace("v['0']", "0")
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    return eval("lambda v: (" + expression + ") & MASK", ENVIRONMENT)


# structural verilog

def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    statements = body.split(";")
    instances = []
    assigns = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
        if head:
            names = [unescape(n) for n in re.split(r",(?![^\[]*\])", head.group(5)) if n.strip()]
            if head.group(1) in ("input", "output", "inout"):
                for name in names:
                    if head.group(2):
                        high, low = int(head.group(3)), int(head.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports["%s[%d]" % (name, bit)] = head.group(1)
                    else:
                        ports[name] = head.group(1)
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        connections = {}
        for pin in re.finditer(r"\.(\\?\S+?)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", match.group(3), re.S):
            name = unescape(pin.group(1))
            value = pin.group(2)
            if value.startswith("{"):
                bits = [b for b in value.strip("{} \n").split(",")]
                for index, bit in enumerate(bits):
                    connections["%s[%d]" % (name, len(bits) - 1 - index)] = net_name(bit)
            elif value:
                connections[name] = net_name(value)
        instances.append((match.group(1), unescape(match.group(2)), connections))
    return ports, instances, assigns


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"1'b[01]", text) or re.fullmatch(r"1'h[01]", text):
        return "const" + text[-1]
    if text.startswith("\\"):
        parts = text[1:].split(None, 1)
        name = parts[0]
        if len(parts) > 1:
            name += parts[1].replace(" ", "")
        return name
    return text.replace(" ", "")


def register_key(name):
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, path, cells, macros):
        self.ports, instances, assigns = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.instances = {}
        self.gates = []
        self.sequential = []
        for master, name, connections in instances:
            if master not in cells and master not in macros:
                continue
            self.instances[name] = (master, connections)
            if master in macros:
                kind = "macro"
                outputs = {p for p in connections if macro_direction(macros, master, p) == "output"}
            else:
                cell = cells[master]
                kind = "sequential" if cell["sequential"] else "gate"
                outputs = {p for p, (d, f) in cell["pins"].items() if d == "output"}
            for pin, net in connections.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if kind == "gate":
                if cell["pins"] and all(cell["pins"][p][1] for p in outputs):
                    self.gates.append(name)
                elif outputs:
                    self.sequential.append(name)
            else:
                self.sequential.append(name)
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def simulate(self, leaves, macros):
        mask = ENVIRONMENT["MASK"]
        values = {"const0": 0, "const1": mask}
        for port, direction in self.ports.items():
            if direction == "input":
                values[port] = HELD.get(port, leaves("port:" + port)) if port in HELD else leaves("port:" + port)
        for name in self.sequential:
            master, connections = self.instances[name]
            if master in macros:
                for pin, net in connections.items():
                    if macro_direction(macros, master, pin) == "output":
                        values[net] = leaves("macro:%s/%s" % (name, pin))
                continue
            state = leaves("register:" + register_key(name))
            for pin, (direction, function) in self.cells[master]["pins"].items():
                if direction != "output" or pin not in connections:
                    continue
                if pin.startswith("QN") or (function and function.strip().startswith("!")):
                    values[connections[pin]] = ~state & mask
                elif pin in ("Q",):
                    values[connections[pin]] = state
                else:
                    values[connections[pin]] = leaves("output:%s/%s" % (register_key(name), pin))
        order = self.order(values)
        for name in order:
            master, connections = self.instances[name]
            pins = self.cells[master]["pins"]
            inputs = {}
            for pin, (direction, function) in pins.items():
                if direction == "input":
                    net = self.resolve(connections.get(pin, "const0"))
                    inputs[pin] = values.get(net, 0)
            for pin, (direction, function) in pins.items():
                if direction == "output" and pin in connections:
                    values[connections[pin]] = self.function(master, pin)(inputs)
        for left, right in self.alias.items():
            values[left] = values.get(self.resolve(right), 0)
        self.values = values
        return values

    def function(self, master, pin):
        key = (master, pin)
        if key not in FUNCTIONS:
            FUNCTIONS[key] = compile_function(self.cells[master]["pins"][pin][1], None)
        return FUNCTIONS[key]

    def order(self, known):
        remaining = {}
        users = {}
        for name in self.gates:
            master, connections = self.instances[name]
            needs = set()
            for pin, (direction, function) in self.cells[master]["pins"].items():
                if direction == "input" and pin in connections:
                    net = self.resolve(connections[pin])
                    if net not in known and net in self.driver and self.driver[net][0] in self.instances \
                            and self.driver[net][0] not in self.sequential:
                        needs.add(self.driver[net][0])
            remaining[name] = len(needs)
            for need in needs:
                users.setdefault(need, []).append(name)
        ready = [n for n, c in remaining.items() if c == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                remaining[user] -= 1
                if remaining[user] == 0:
                    ready.append(user)
        if len(order) != len(self.gates):
            sys.exit("eco_diff: combinational loop, %d gates unordered" % (len(self.gates) - len(order)))
        return order

    def endpoints(self, macros):
        points = {}
        for name in self.sequential:
            master, connections = self.instances[name]
            if master in macros:
                for pin, net in connections.items():
                    if macro_direction(macros, master, pin) == "input":
                        points["macro:%s/%s" % (name, pin)] = (name, pin, self.resolve(net))
                continue
            for pin, (direction, function) in self.cells[master]["pins"].items():
                if direction == "input" and pin in connections and pin not in SCAN_PINS | CLOCK_PINS:
                    points["register:%s/%s" % (register_key(name), pin)] = (name, pin, self.resolve(connections[pin]))
        for port, direction in self.ports.items():
            if direction == "output":
                points["port:" + port] = (None, port, self.resolve(port))
        return points


FUNCTIONS = {}


def macro_direction(macros, master, pin):
    return macros[master].get(re.sub(r"\[\d+\]$", "", pin))


def read_macros(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        name = re.search(r"\bcell\s*\(\s*\"?(\w+)", text).group(1)
        pins = {}
        for bus in re.finditer(r"\b(bus|pin)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)direction\s*:\s*(\w+)", text, re.S):
            pins[bus.group(2)] = bus.group(4)
        macros[name] = pins
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that layout adds or rewires")
    parser.add_argument("--inserted-cells", nargs="*", default=[], help="cells that layout adds, such as lockup latches")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    macros = {}
    for name, pins in read_macros(arguments.macro_liberty).items():
        macros[name] = pins
    placed = Netlist(arguments.placed, cells, macros)
    synth = Netlist(arguments.synth, cells, macros)

    # same random value for each leaf in both netlists
    generator = random.Random(arguments.seed)
    table = {}

    # Each block of patterns gives every leaf its own odds of a one, from 1/16 to 15/16, so that
    # conditions that need many inputs at one value, such as a decoded write, are met often.
    def leaves(key):
        if key not in table:
            value = 0
            for block in range(BLOCKS):
                odds = generator.choice(("half", "half", "and2", "and4", "or2", "or4"))
                count = {"half": 1, "and2": 2, "and4": 4, "or2": 2, "or4": 4}[odds]
                bits = generator.getrandbits(BLOCK_WIDTH)
                for _ in range(count - 1):
                    if odds.startswith("and"):
                        bits &= generator.getrandbits(BLOCK_WIDTH)
                    else:
                        bits |= generator.getrandbits(BLOCK_WIDTH)
                value |= bits << (block * BLOCK_WIDTH)
            table[key] = value
        return table[key]

    placed_values = placed.simulate(leaves, macros)
    synth_values = synth.simulate(leaves, macros)
    placed_points = placed.endpoints(macros)
    synth_points = synth.endpoints(macros)

    # A change that shows only under a rare condition (a table write to the row being fetched,
    # say) is seen in a handful of patterns. A second set of patterns repeats those few, each
    # with one leaf in eight flipped, so that the condition is met thousands of times with the
    # other inputs at random, and both sets are then taken together.
    def inserted(key):
        return any(fnmatch.fnmatchcase(key, "port:" + pattern) for pattern in arguments.inserted)

    seen = 0
    for key in synth_points:
        if key in placed_points and not inserted(key):
            seen |= synth_values.get(synth_points[key][2], 0) ^ placed_values.get(placed_points[key][2], 0)
    rare = [bit for bit in range(WIDTH) if seen >> bit & 1][:256]
    print("patterns that show a change: %d" % bin(seen).count("1"))
    if rare:
        repeat = sum(1 << (index * len(rare)) for index in range(WIDTH // len(rare)))
        second = {}

        def amplified(key):
            if key not in second:
                base = sum((leaves(key) >> bit & 1) << index for index, bit in enumerate(rare))
                flip = generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
                second[key] = (base * repeat) ^ flip
            return second[key]

        placed_second = placed.simulate(amplified, macros)
        synth_second = synth.simulate(amplified, macros)
        for values, more in ((placed_values, placed_second), (synth_values, synth_second)):
            for net in set(values) | set(more):
                values[net] = values.get(net, 0) | more.get(net, 0) << WIDTH
        ENVIRONMENT["MASK"] = (1 << (2 * WIDTH)) - 1
    missing = sorted(set(synth_points) - set(placed_points))
    if missing:
        print("endpoints of the new netlist missing from the placed one: %d, first %s" % (len(missing), missing[:5]))
        sys.exit(1)
    removed = sorted(key for key in set(placed_points) - set(synth_points)
                     if not any(fnmatch.fnmatchcase(placed_points[key][0] or "", pattern) for pattern in arguments.inserted_cells))
    if removed:
        print("endpoints of the placed netlist that the new one lacks: %d, first %s" % (len(removed), removed[:5]))
        sys.exit(1)
    changed = []
    patterns = {}
    for key in sorted(synth_points):
        if inserted(key):
            continue
        name, pin, net = synth_points[key]
        placed_net = placed_points[key][2]
        difference = synth_values.get(net, 0) ^ placed_values.get(placed_net, 0)
        if difference:
            changed.append(key)
            patterns[key] = bin(difference).count("1")
    print("endpoints compared: %d, changed: %d" % (len(synth_points), len(changed)))
    for key in changed:
        print("changed %s in %d patterns" % (key, patterns[key]))

    # placed nets by value, preferring nets already in the changed endpoints' cones
    by_value = {}
    for net, value in placed_values.items():
        if net.startswith("const") or net not in placed.driver and net not in placed.ports:
            continue
        by_value.setdefault(value, []).append(net)
    cone = set()
    stack = [placed_points[key][2] for key in changed]
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        if net in placed.driver and placed.driver[net][0] not in placed.sequential:
            name = placed.driver[net][0]
            master, connections = placed.instances[name]
            for pin, (direction, function) in placed.cells[master]["pins"].items():
                if direction == "input" and pin in connections:
                    stack.append(placed.resolve(connections[pin]))

    def placed_match(value):
        if value == 0:
            return "const0"
        if value == ENVIRONMENT["MASK"]:
            return "const1"
        nets = by_value.get(value)
        if not nets:
            return None
        inside = [n for n in nets if n in cone]
        return sorted(inside or nets, key=lambda n: (len(n), n))[0]

    # gates of the new cones above the matched nets
    new_gates = []
    new_nets = {}
    visited = {}

    def build(net):
        net = synth.resolve(net)
        if net in visited:
            return visited[net]
        match = placed_match(synth_values.get(net, 0))
        if match is not None:
            visited[net] = match
            return match
        if net not in synth.driver or synth.driver[net][0] in synth.sequential:
            sys.exit("eco_diff: net %s of the new netlist has no match and no gate" % net)
        name, out_pin = synth.driver[net]
        master, connections = synth.instances[name]
        label = "%s%d" % (arguments.prefix, len(new_gates))
        mapping = {}
        for pin, (direction, function) in synth.cells[master]["pins"].items():
            if direction == "input" and pin in connections:
                mapping[pin] = build(connections[pin])
        outputs = {}
        for pin, (direction, function) in synth.cells[master]["pins"].items():
            if direction == "output" and pin in connections:
                target = synth.resolve(connections[pin])
                if target not in new_nets:
                    new_nets[target] = "%snet%d" % (arguments.prefix, len(new_nets))
                outputs[pin] = new_nets[target]
                visited[target] = new_nets[target]
        new_gates.append((label, master, mapping, outputs))
        return visited[net]

    # A changed endpoint whose placed driver is a gate that drives nothing else keeps that gate,
    # and only the inputs that must differ are moved to other nets.
    rewires = []
    moves = []
    for key in changed:
        name, pin, net = synth_points[key]
        placed_name, placed_pin, placed_net = placed_points[key]
        net = synth.resolve(net)
        old = placed.driver.get(placed_net)
        new = synth.driver.get(net)
        if old and new and old[0] in placed.gates and new[0] in synth.gates \
                and len(placed.loads.get(placed_net, [])) == 1:
            master, connections = synth.instances[new[0]]
            new_pins = [p for p, (d, f) in synth.cells[master]["pins"].items() if d == "input" and p in connections]
            sources = [build(connections[p]) for p in new_pins]
            values = [synth_values.get(synth.resolve(connections[p]), 0) for p in new_pins]
            target = synth_values.get(net, 0)
            placed_master, placed_connections = placed.instances[old[0]]
            pins = [p for p, (d, f) in placed.cells[placed_master]["pins"].items()
                    if d == "input" and p in placed_connections]
            function = placed.function(placed_master, old[1])

            # Every input of the gate takes one of the new gate's nets, in the way that keeps the
            # function and moves the fewest pins already wired. A net that differs from the
            # needed one only in rare patterns can then never stay on the gate.
            current = [placed.resolve(placed_connections.get(p, "const0")) for p in pins]
            value_of = dict(zip(sources, values))
            choices = sorted(set(sources))
            best = None
            if len(choices) ** len(pins) <= 100000:
                for nets in itertools.product(choices, repeat=len(pins)):
                    moved = [i for i in range(len(pins)) if nets[i] != current[i]]
                    if best is not None and len(moved) >= len(best[1]):
                        continue
                    if function({pins[i]: value_of[nets[i]] for i in range(len(pins))}) == target:
                        best = (nets, moved)
            if best is None:
                rewires.append((placed_name, placed_pin, build(net), placed_net))
                continue
            for i in best[1]:
                moves.append((old[0], pins[i], best[0][i], placed_connections.get(pins[i], "")))
            continue
        source = build(net)
        rewires.append((placed_name, placed_pin, source, placed_net))

    with open(arguments.out, "w") as handle:
        handle.write("# written by flow/eco_diff.py from %s and %s\n" % (arguments.placed, arguments.synth))
        for label, master, mapping, outputs in new_gates:
            pins = " ".join("{%s %s}" % (p, n) for p, n in sorted(list(mapping.items()) + list(outputs.items())))
            handle.write("cell %s %s {%s}\n" % (label, master, pins))
        for name, pin, source, old in moves + rewires:
            handle.write("connect {%s} %s %s %s\n" % (name, pin, source, old))
    print("new cells: %d, gate inputs moved: %d, endpoints moved: %d" % (len(new_gates), len(moves), len(rewires)))
    for label, master, mapping, outputs in new_gates:
        print("cell %s %s inputs %s outputs %s" % (label, master, mapping, outputs))


if __name__ == "__main__":
    main()
