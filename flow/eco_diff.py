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


def compile_function(text, inputs, environment=ENVIRONMENT):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w+)'", r"~\1", expression)
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = expression.replace("v['1']", "MASK").replace("v['0']", "0")
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    return eval("lambda v: (" + expression + ") & MASK", environment)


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
        self.topological = order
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


# spare cells

def free_spares(netlist, prefix):
    free = {}
    for name in netlist.gates:
        if not name.startswith(prefix):
            continue
        master, connections = netlist.instances[name]
        pins = netlist.cells[master]["pins"]
        inputs = [p for p, (d, f) in pins.items() if d == "input"]
        if not inputs or any(d == "output" and p in connections for p, (d, f) in pins.items()):
            continue
        drivers = [netlist.driver.get(netlist.resolve(connections.get(p, ""))) for p in inputs]
        if all(d and netlist.instances[d[0]][0].startswith("TIE") for d in drivers):
            free[master] = free.get(master, 0) + 1
    return free


def spare_kinds(cells, masters):
    kinds = []
    seen = set()
    for master in sorted(masters, key=lambda m: (sum(d == "input" for d, f in cells[m]["pins"].values()), m)):
        pins = cells[master]["pins"]
        inputs = [p for p, (d, f) in pins.items() if d == "input"]
        outputs = [p for p, (d, f) in pins.items() if d == "output"]
        if len(outputs) != 1 or not pins[outputs[0]][1]:
            continue
        signature = (len(inputs), truth_table(pins[outputs[0]][1], inputs))
        if signature in seen:
            continue
        seen.add(signature)
        kinds.append({"master": master, "inputs": inputs, "output": outputs[0], "function": pins[outputs[0]][1]})
    return kinds


SMALL = {}


def small_function(text, width):
    key = (text, width)
    if key not in SMALL:
        SMALL[key] = compile_function(text, None, {"MASK": (1 << width) - 1})
    return SMALL[key]


def variables(count):
    rows = 1 << count
    return [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(count)], rows


def truth_table(text, inputs):
    values, rows = variables(len(inputs))
    return small_function(text, rows)(dict(zip(inputs, values)))


def compositions(total, parts):
    if parts == 1:
        yield (total,)
        return
    for first in range(total + 1):
        for rest in compositions(total - first, parts - 1):
            yield (first,) + rest


# The cheapest tree of spare gates, by count, whose truth table is the target. Leaves are the
# inputs and the two constants, which the spares' ties give. Trees deeper than the budget, or
# levels too large to search, are left out, and the gate then stays a new cell.
def cover(target, count, kinds, most, limit=400000):
    values, rows = variables(count)
    full = (1 << rows) - 1
    leaves = {0: ("const", 0), full: ("const", 1)}
    for index, value in enumerate(values):
        leaves.setdefault(value, ("input", index))
    levels = [leaves]
    known = set(leaves)
    for cost in range(1, most + 1):
        level = {}
        for kind in kinds:
            function = small_function(kind["function"], rows)
            for parts in compositions(cost - 1, len(kind["inputs"])):
                pools = [list(levels[part].items()) for part in parts]
                size = 1
                for pool in pools:
                    size *= len(pool)
                if size > limit:
                    continue
                for combo in itertools.product(*pools):
                    value = function({pin: item[0] for pin, item in zip(kind["inputs"], combo)})
                    if value == target:
                        return (kind, [item[1] for item in combo])
                    if value not in known and value not in level:
                        level[value] = (kind, [item[1] for item in combo])
        levels.append(level)
        known.update(level)
    return None


def spare_plan(label, tree, sources, output):
    plan = []
    inner = [0]

    def emit(node, net):
        kind, children = node
        pins = {}
        for pin, child in zip(kind["inputs"], children):
            if child[0] == "input":
                pins[pin] = sources[child[1]]
            elif child[0] == "const":
                pins[pin] = "const%d" % child[1]
            else:
                pins[pin] = "%s_net%d" % (label, inner[0])
                inner[0] += 1
                emit(child, pins[pin])
        pins[kind["output"]] = net
        plan.append(("%s_s%d" % (label, len(plan)), kind["master"], pins))

    emit(tree, output)
    return plan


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


# One net of the placed cone that, given a new value, makes every changed endpoint right and
# leaves every other endpoint as it is. Each candidate is forced to 0 and to 1 through its fanout,
# which gives the patterns where its new value must be 1, must be 0, or is free. The new value is
# then sought as a function of the candidate and one or two nets that the new netlist's cone
# shares with the placed one, taken as an existing net where it is one, or else as the cheapest
# tree of free spares.
def single_point(placed, values, points, targets, changed, cone, frontier, kinds, mask, most=400):
    endpoints_of = {}
    for key, (name, pin, net) in points.items():
        endpoints_of.setdefault(net, []).append(key)
    gate_outputs = {}
    for name in placed.gates:
        master, connections = placed.instances[name]
        gate_outputs[name] = [connections[p] for p, (d, f) in placed.cells[master]["pins"].items()
                              if d == "output" and p in connections]
    position = {name: index for index, name in enumerate(placed.topological)}
    trees = {}

    def fanout(net):
        gates = set()
        reached = set(endpoints_of.get(net, []))
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in placed.loads.get(current, []):
                if name in gate_outputs and name not in gates:
                    gates.add(name)
                    if len(gates) > 3000:
                        return None, None
                    for output in gate_outputs[name]:
                        reached.update(endpoints_of.get(output, []))
                        stack.append(output)
        return sorted(gates, key=position.get), reached

    def forced(net, value, gates):
        local = {net: value}
        for name in gates:
            master, connections = placed.instances[name]
            pins = placed.cells[master]["pins"]
            inputs = {}
            for pin, (direction, function) in pins.items():
                if direction == "input":
                    source = placed.resolve(connections.get(pin, "const0"))
                    inputs[pin] = local[source] if source in local else values.get(source, 0)
            for pin, (direction, function) in pins.items():
                if direction == "output" and pin in connections:
                    local[connections[pin]] = placed.function(master, pin)(inputs)
        return local

    def size(tree):
        return 1 + sum(size(child) for child in tree[1] if not isinstance(child[0], str))

    # cheapest tree over the nets for the required ones and zeros, trying every value of the free
    # patterns' classes
    def cheapest(nets, need1, need0):
        must1 = []
        must0 = []
        free = []
        for row in range(1 << len(nets)):
            rows = mask
            for index, net in enumerate(nets):
                rows &= values[net] if row >> index & 1 else ~values[net] & mask
            one = bool(rows & need1)
            zero = bool(rows & need0)
            if one and zero:
                return None
            (must1 if one else must0 if zero else free).append(row)
        base = sum(1 << row for row in must1)
        found = None
        for choice in range(1 << len(free)):
            table = base | sum(1 << row for index, row in enumerate(free) if choice >> index & 1)
            if len(nets) == 1 and table == 2:
                return (0, None, nets)
            key = (len(nets), table)
            if key not in trees:
                trees[key] = cover(table, len(nets), kinds, 3)
            if trees[key] is not None and (found is None or size(trees[key]) < found[0]):
                found = (size(trees[key]), trees[key], nets)
        return found

    # Nets nearer the registers come first, so that of two nets that agree on every pattern the
    # one with less logic behind it is taken. A deep net can agree with a register on every
    # pattern and still differ in a state that the patterns never reach.
    level = {}
    for name in placed.topological:
        master, connections = placed.instances[name]
        depth = 1 + max([level.get(placed.resolve(connections[p]), 0)
                         for p, (d, f) in placed.cells[master]["pins"].items() if d == "input" and p in connections] or [0])
        for output in gate_outputs[name]:
            level[output] = depth
    pool = sorted((net for net in frontier if net in values), key=lambda net: level.get(net, 0))

    best = None
    tried = 0
    for point in sorted(cone, key=lambda n: (len(placed.loads.get(n, [])), n)):
        if point.startswith("const") or point not in values or tried >= most:
            continue
        gates, reached = fanout(point)
        if gates is None or not set(changed) <= reached:
            continue
        tried += 1
        right = []
        for value in (0, mask):
            local = forced(point, value, gates)
            ok = mask
            for key in reached:
                net = points[key][2]
                ok &= ~((local[net] if net in local else values.get(net, 0)) ^ targets[key]) & mask
            right.append(ok)
        if (right[0] | right[1]) != mask:
            continue
        need1 = right[1] & ~right[0] & mask
        need0 = right[0] & ~right[1] & mask

        # nets after the candidate would close a loop through the new gate
        after = {output for name in gates for output in gate_outputs[name]}
        usable = [net for net in pool if net != point and net not in after]
        options = [[net] for net in usable]
        options += [[point, net] for net in usable]
        options += [[point, a, b] for a, b in itertools.combinations(usable[:12], 2)]
        found = None
        for nets in options:
            result = cheapest(nets, need1, need0)
            if result is not None and (found is None or result[0] < found[0]):
                found = result
                if found[0] == 0:
                    break
        loads = len(placed.loads.get(point, []))
        if found and (best is None or (found[0], loads) < (best[1][0], best[2])):
            best = (point, found, loads)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--spare-prefix", default="spare_", help="names of the spare cells in the placed netlist")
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
    if not changed:
        print("eco_diff: no register, macro input or output port of the new netlist differs from the placed one in "
              "%d patterns, so there is nothing to make: the patch changes no function, or its change is too rare "
              "for the patterns" % bin(ENVIRONMENT["MASK"]).count("1"))
        sys.exit(1)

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
        new_gates.append(("%s%d" % (arguments.prefix, len(new_gates)), master, mapping, outputs))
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

    # New gates go onto free spares where a tree of at most a few spares gives the same function,
    # with constants from the spares' ties. Only a gate that no such tree fits stays a new cell.
    free = free_spares(placed, arguments.spare_prefix)
    kinds = spare_kinds(cells, free)
    print("free spares: %s" % (", ".join("%s %d" % item for item in sorted(free.items())) or "none"))
    left = dict(free)
    on_spares = []
    new_cells = []

    # Where the change needs new gates, one net of the placed cone that takes a new value is
    # sought first, because the new netlist's cone was drawn anew and rebuilding it from the top
    # takes far more gates than the term that the patch adds.
    point = None
    if new_gates:
        targets = {}
        for key, (name, pin, net) in placed_points.items():
            if key in synth_points and not inserted(key):
                targets[key] = synth_values.get(synth_points[key][2], 0)
            else:
                targets[key] = placed_values.get(net, 0)
        frontier = []
        seen_nets = set()
        queue = [synth.resolve(synth_points[key][2]) for key in changed]
        while queue:
            net = queue.pop(0)
            if net in seen_nets:
                continue
            seen_nets.add(net)
            match = placed_match(synth_values.get(net, 0))
            if match is not None:
                if not match.startswith("const") and match not in frontier:
                    frontier.append(match)
                continue
            if net in synth.driver and synth.driver[net][0] not in synth.sequential:
                master, connections = synth.instances[synth.driver[net][0]]
                for pin, (direction, function) in synth.cells[master]["pins"].items():
                    if direction == "input" and pin in connections:
                        queue.append(synth.resolve(connections[pin]))

        # The register outputs and ports a few gates below those nets join them, because a net
        # that agrees with the new logic on every pattern may stand for a plainer signal beneath.
        queue = [(net, 0) for net in seen_nets]
        while queue:
            net, depth = queue.pop(0)
            driver = synth.driver.get(net)
            if net in synth.ports or (driver and driver[0] in synth.sequential):
                match = placed_match(synth_values.get(net, 0))
                if match is not None and not match.startswith("const") and match not in frontier:
                    frontier.append(match)
                continue
            if driver and depth < 6:
                master, connections = synth.instances[driver[0]]
                for pin, (direction, function) in synth.cells[master]["pins"].items():
                    if direction == "input" and pin in connections:
                        below = synth.resolve(connections[pin])
                        if below not in seen_nets:
                            seen_nets.add(below)
                            queue.append((below, depth + 1))
        point = single_point(placed, placed_values, placed_points, targets, changed,
                             [net for net in cone if net not in placed.ports], frontier, kinds, ENVIRONMENT["MASK"])
    if point:
        net, (cost, tree, nets), loads = point
        source = nets[0] if cost == 0 else "%snet0" % arguments.prefix
        print("single point: %s (%d loads) takes %s, %d spare cells over %s" % (net, loads, source, cost, " ".join(nets)))
        if cost:
            on_spares.append(("%s0" % arguments.prefix, "single point", spare_plan("%s0" % arguments.prefix, tree, nets, source)))
        moves = [(name, pin, source, net) for name, pin in placed.loads.get(net, [])]
        rewires = []
        new_gates = []
    for label, master, mapping, outputs in new_gates:
        pins = cells[master]["pins"]
        inputs = [p for p, (d, f) in pins.items() if d == "input"]
        plan = None
        if kinds and len(outputs) == 1 and len(inputs) <= 6:
            output_pin, output_net = next(iter(outputs.items()))
            target = truth_table(pins[output_pin][1], inputs)
            tree = cover(target, len(inputs), kinds, 3)
            if tree:
                plan = spare_plan(label, tree, [mapping.get(p, "const0") for p in inputs], output_net)
                need = {}
                for spare, kind, spare_pins in plan:
                    need[kind] = need.get(kind, 0) + 1
                if all(left.get(kind, 0) >= number for kind, number in need.items()):
                    for kind, number in need.items():
                        left[kind] -= number
                else:
                    plan = None
        if plan:
            on_spares.append((label, master, plan))
        else:
            new_cells.append((label, master, mapping, outputs))
            print("no spare fits %s (%s), so it stays a new cell" % (label, master))

    with open(arguments.out, "w") as handle:
        handle.write("# written by flow/eco_diff.py from %s and %s\n" % (arguments.placed, arguments.synth))
        for label, master, plan in on_spares:
            for spare, kind, spare_pins in plan:
                handle.write("spare %s %s {%s}\n" % (spare, kind, " ".join("{%s %s}" % item for item in sorted(spare_pins.items()))))
        for label, master, mapping, outputs in new_cells:
            pins = " ".join("{%s %s}" % (p, n) for p, n in sorted(list(mapping.items()) + list(outputs.items())))
            handle.write("cell %s %s {%s}\n" % (label, master, pins))
        for name, pin, source, old in moves + rewires:
            handle.write("connect {%s} %s %s %s\n" % (name, pin, source, old))
    print("new gates: %d, on spares: %d (%d spare cells), new cells: %d, gate inputs moved: %d, endpoints moved: %d"
          % (len(new_gates), len(on_spares), sum(len(plan) for label, master, plan in on_spares), len(new_cells),
             len(moves), len(rewires)))
    for label, master, plan in on_spares:
        for spare, kind, spare_pins in plan:
            print("spare %s for %s (%s): %s %s" % (spare, label, master, kind, spare_pins))
    for label, master, mapping, outputs in new_cells:
        print("cell %s %s inputs %s outputs %s" % (label, master, mapping, outputs))


if __name__ == "__main__":
    main()
