#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# patch_cone.py
# Changed logic cone of a module, as spare gates
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import random
import re
import sys

parser = argparse.ArgumentParser(description="Find the logic that a patched module adds to a frozen netlist")
parser.add_argument("--frozen", required=True, help="flat netlist of the frozen layout, as Yosys JSON")
parser.add_argument("--frozen-synth", required=True, help="hierarchical netlist of the frozen synthesis")
parser.add_argument("--patched", required=True, help="patched module mapped to NAND, NOR, MUX and NOT, as Yosys JSON")
parser.add_argument("--module", required=True)
parser.add_argument("--instance", required=True)
parser.add_argument("--liberty", required=True, help="standard cell Liberty, for the cell functions")
parser.add_argument("--tcl", required=True, help="patch for the ECO stage")
parser.add_argument("--patterns", type=int, default=4096)
args = parser.parse_args()

WIDTH = args.patterns
MASK = (1 << WIDTH) - 1
PREFIX = args.instance + "/"

# Spare masters that each generic gate goes to, with their pin names
SPARE = {
    "$_NAND_": ("sg13g2_nand2_1", {"A": "A", "B": "B"}, "Y"),
    "$_NOR_": ("sg13g2_nor2_1", {"A": "A", "B": "B"}, "Y"),
    "$_NOT_": ("sg13g2_inv_1", {"A": "A"}, "Y"),
    "$_MUX_": ("sg13g2_mux2_1", {"A": "A0", "B": "A1", "S": "S"}, "X"),
}


def fail(message):
    print(f"patch_cone.py: {message}", file=sys.stderr)
    sys.exit(1)


# Patterns come in blocks of different bias, since a wide AND or OR of
# evenly random bits is almost never true or false. Signatures only find
# and check the patch: the equivalence proof is the sign-off's.
BIASES = (0.5, 0.5, 0.25, 0.75, 0.05, 0.95, 0.01, 0.99)


def variable(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    block = WIDTH // len(BIASES)
    value = 0
    for index, bias in enumerate(BIASES):
        bits = sum(1 << position for position in range(block) if generator.random() < bias)
        value |= bits << (index * block)
    return value


# ============================================================================
# Cell functions from Liberty
# ============================================================================

def parse_liberty(path):
    cells = {}
    name = None
    depth = 0
    cell_depth = None
    pin = None
    pin_depth = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
        if match and cell_depth is None:
            name = match.group(1)
            cells[name] = {"outputs": {}, "inputs": set(), "sequential": False}
            cell_depth = depth
        elif cell_depth is not None:
            if re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", text) or "clock_gating_integrated_cell" in text:
                cells[name]["sequential"] = True
            match = re.match(r'pin\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match and pin is None:
                pin = match.group(1)
                pin_depth = depth
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match and pin is not None:
                if match.group(1) == "input":
                    cells[name]["inputs"].add(pin)
                else:
                    cells[name]["outputs"].setdefault(pin, None)
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match and pin is not None:
                cells[name]["outputs"][pin] = match.group(1)
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell_depth is not None and depth <= cell_depth:
            cell_depth = None
    return cells


class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            fail(f"unread function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", "^", ")")):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_unary())
        return node

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_unary())
        node = self.parse_primary()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_primary(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                fail("unbalanced function")
            return node
        if token in ("0", "1"):
            return ("const", MASK if token == "1" else 0)
        if token is None:
            fail("function ends early")
        return ("pin", token)

    def pins(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.pins(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return ~self.evaluate(values, node[1]) & MASK
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


library = parse_liberty(args.liberty)
functions = {}
for cell_name, cell in library.items():
    for pin, text in cell["outputs"].items():
        if text is not None and not cell["sequential"]:
            functions[(cell_name, pin)] = Expression(text)


# ============================================================================
# Netlists
# ============================================================================

def load_module(path, name=None):
    data = json.load(open(path))["modules"]
    if name is None:
        tops = [key for key, module in data.items() if module.get("attributes", {}).get("top")]
        name = tops[0] if tops else None
    if name not in data:
        fail(f"{path} has no module {name}")
    return data[name]


# Yosys gates, whose outputs are all Y
GENERIC = {"$_NAND_", "$_NOR_", "$_NOT_", "$_MUX_", "$_AND_", "$_OR_", "$_BUF_"}


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, module):
        self.module = module
        self.driver = {}
        self.loads = {}
        self.names = {}
        self.database = {}
        self.bit_names = {}
        for port_name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", port_name, index)
        for cell_name, cell in module["cells"].items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if directions.get(pin) == "output" or (cell["type"] in GENERIC and pin == "Y"):
                        self.driver[bit] = ("cell", cell_name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((cell_name, pin))
        for net_name, net in module["netnames"].items():
            bits = net["bits"]
            offset = net.get("offset", 0)
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                key = net_name if len(bits) == 1 else f"{net_name}[{offset + index}]"
                self.names[key] = bit
                # The database escapes brackets that are part of a name
                self.database[key] = database_name(net_name) if len(bits) == 1 else key
                if not net.get("hide_name", 0):
                    self.bit_names.setdefault(bit, []).append(key)


frozen = Netlist(load_module(args.frozen))
patched = Netlist(load_module(args.patched, args.module))


# Port connections of the instance, from the frozen hierarchical netlist
def instance_connections():
    text = open(args.frozen_synth).read()
    match = re.search(r"\n\s*\\?\S*" + re.escape(args.module) + r"\S*\s+" + re.escape(args.instance) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"no instance {args.instance} of {args.module} in {args.frozen_synth}")
    connections = {}
    for port, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", match.group(1)):
        expression = expression.strip()
        if expression.startswith("{"):
            parts = [part.strip() for part in expression.strip("{} ").split(",")]
        else:
            parts = [expression]
        bits = []
        for part in reversed(parts):
            part = part.lstrip("\\").strip()
            width = len(patched.module["ports"][port]["bits"]) if len(parts) == 1 else 1
            if width > 1 and not part.endswith("]"):
                bits.extend(f"{part}[{index}]" for index in range(width))
            else:
                bits.append(part)
        connections[port] = bits
    return connections


connections = instance_connections()


def frozen_bit(name):
    if name in frozen.names:
        return frozen.names[name]
    if re.fullmatch(r"\d+'[hbd][0-9a-fA-F]+", name):
        return "0" if int(name.split("'")[1][1:], 16 if "'h" in name else 10) == 0 else "1"
    fail(f"frozen netlist has no net {name}")


# ============================================================================
# Signatures
# ============================================================================

# Registers of the instance are matched by name. A register that resets
# to one is kept inverted in a flop that only has a reset pin, as Yosys
# maps it, so its stored value is the complement of the register's.
def register_name(cell_name):
    return cell_name.split("$")[0]


def reset_to_one(cell_name):
    match = re.search(r"\$_(?:S?DFFE?|DFFSRE?)_[NP][NP]([01])", cell_name)
    return bool(match) and match.group(1) == "1"


def frozen_inverted(cell_name, cell):
    pins = cell["connections"]
    return reset_to_one(cell_name) and "SET_B" not in pins and "SET" not in pins


frozen_cells = frozen.module["cells"]
patched_cells = patched.module["cells"]
frozen_registers = {}
for cell_name, cell in frozen_cells.items():
    if cell_name.startswith(PREFIX) and library.get(cell["type"], {}).get("sequential") and "$_" in cell_name:
        frozen_registers[register_name(cell_name[len(PREFIX):])] = cell_name

frozen_signature = {}


def signature_frozen(bit):
    if bit in ("0", "x", "z"):
        return 0
    if bit == "1":
        return MASK
    if bit in frozen_signature:
        return frozen_signature[bit]
    stack = [bit]
    while stack:
        current = stack[-1]
        if current in frozen_signature:
            stack.pop()
            continue
        source = frozen.driver.get(current)
        if source is None:
            frozen_signature[current] = variable(f"undriven {current}")
            stack.pop()
            continue
        if source[0] == "port":
            frozen_signature[current] = variable(f"port {source[1]}[{source[2]}]")
            stack.pop()
            continue
        _, cell_name, pin = source
        cell = frozen_cells[cell_name]
        expression = functions.get((cell["type"], pin))
        if expression is None:
            if cell_name.startswith(PREFIX) and "$_" in cell_name:
                value = variable(f"register {register_name(cell_name[len(PREFIX):])}")
                if frozen_inverted(cell_name, cell) != (pin in ("Q_N", "QN")):
                    value = ~value & MASK
            else:
                value = variable(f"cell {cell_name}/{pin}")
            frozen_signature[current] = value
            stack.pop()
            continue
        inputs = {name: cell["connections"][name][0] for name in expression.pins()}
        waiting = [input_bit for input_bit in inputs.values()
                   if input_bit not in ("0", "1", "x", "z") and input_bit not in frozen_signature]
        if waiting:
            stack.extend(waiting)
            continue
        values = {name: signature_frozen(input_bit) for name, input_bit in inputs.items()}
        frozen_signature[current] = expression.evaluate(values)
        stack.pop()
    return frozen_signature[bit]


patched_signature = {}


def evaluate_generic(kind, values):
    if kind == "$_NAND_":
        return ~(values["A"] & values["B"]) & MASK
    if kind == "$_NOR_":
        return ~(values["A"] | values["B"]) & MASK
    if kind == "$_NOT_":
        return ~values["A"] & MASK
    if kind == "$_MUX_":
        return (values["A"] & ~values["S"] | values["B"] & values["S"]) & MASK
    if kind == "$_AND_":
        return values["A"] & values["B"]
    if kind == "$_OR_":
        return values["A"] | values["B"]
    if kind == "$_BUF_":
        return values["A"]
    fail(f"patched netlist holds {kind}, which has no spare")


def signature_patched(bit):
    if bit in ("0", "x", "z"):
        return 0
    if bit == "1":
        return MASK
    if bit in patched_signature:
        return patched_signature[bit]
    source = patched.driver.get(bit)
    if source is None:
        fail(f"patched net {bit} has no driver")
    if source[0] == "port":
        value = signature_frozen(frozen_bit(connections[source[1]][source[2]]))
    else:
        _, cell_name, pin = source
        cell = patched_cells[cell_name]
        if cell["type"].startswith("$_DFF"):
            value = variable(f"register {register_name(cell_name)}")
        elif cell["type"] in GENERIC:
            value = evaluate_generic(cell["type"], {name: signature_patched(bits[0])
                                                    for name, bits in cell["connections"].items() if name != "Y"})
        else:
            value = variable(f"cell {PREFIX}{cell_name.replace('.', '/')}/{pin}")
    patched_signature[bit] = value
    return value


# ============================================================================
# Points that differ
# ============================================================================

# Register data pins, clock-gate enables and outputs of the module
points = []
for cell_name, cell in patched_cells.items():
    if cell["type"].startswith("$_DFF"):
        register = register_name(cell_name)
        if register not in frozen_registers:
            fail(f"register {register} is new; a metal-only change adds no register")
        frozen_name = frozen_registers[register]
        frozen_cell = frozen_cells[frozen_name]
        inverted = frozen_inverted(frozen_name, frozen_cell)
        points.append((frozen_name, "D", cell["connections"]["D"][0], frozen_cell["connections"]["D"][0], inverted))
    elif cell["type"] not in GENERIC:
        frozen_name = PREFIX + cell_name.replace(".", "/")
        if frozen_name not in frozen_cells:
            fail(f"cell {frozen_name} of the patched module is not in the frozen netlist")
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "input" and pin not in ("CLK", "C"):
                points.append((frozen_name, pin, bits[0], frozen_cells[frozen_name]["connections"][pin][0], False))
for register in frozen_registers:
    if register not in {register_name(name) for name in patched_cells}:
        fail(f"register {register} is gone from the patched module")
for port_name, port in patched.module["ports"].items():
    if port["direction"] == "output":
        for index, bit in enumerate(port["bits"]):
            points.append((f"port {connections[port_name][index]}", None, bit,
                           frozen_bit(connections[port_name][index]), False))

changed = []
for frozen_name, pin, patched_bit, frozen_pin_bit, inverted in points:
    wanted = signature_patched(patched_bit)
    if inverted:
        wanted = ~wanted & MASK
    if wanted != signature_frozen(frozen_pin_bit):
        if pin is None:
            fail(f"output {frozen_name} changes, and only cell pins are reconnected")
        changed.append((frozen_name, pin, patched_bit, inverted))
if not changed:
    fail("the patched module equals the frozen netlist")

# ============================================================================
# Frozen nets to reuse
# ============================================================================

# Nets of the instance and its connections. Clock nets are left out.
candidates = {}
clock_pins = {"CLK", "GCLK", "C"}


def instance_bit(bit):
    source = frozen.driver.get(bit)
    if source and source[0] == "cell" and source[1].startswith(PREFIX):
        return source[2] not in clock_pins
    return any(cell.startswith(PREFIX) and pin not in clock_pins for cell, pin in frozen.loads.get(bit, []))


connected = {frozen_bit(name) for port, names in connections.items()
             if patched.module["ports"][port]["direction"] == "input" for name in names}
for name, bit in frozen.names.items():
    if bit in ("0", "1") or not (instance_bit(bit) or bit in connected):
        continue
    source = frozen.driver.get(bit)
    if source is None:
        continue
    value = signature_frozen(bit)
    rank = 0 if name.startswith(PREFIX) and source[0] == "cell" and "$_" in source[1] else 1
    if frozen_cells.get(source[1], {}).get("type", "").startswith(("sg13g2_buf", "sg13g2_dlygate")):
        rank = 2
    # A port's net runs to the block's edge with no driver in the block to
    # drain its charge, so a load added there, which routes the whole net
    # again, can break the antenna rule (hwdata[0] on trial top 37t); a
    # buffered copy is taken where there is one
    if source[0] == "port":
        rank = 3
    best = candidates.get(value)
    if best is None or (rank, len(name), name) < best[0]:
        candidates[value] = ((rank, len(name), name), name, bit)

# ============================================================================
# Patch cone
# ============================================================================

gates = []
built = {}


def public_name(bit):
    names = [name for name in patched.bit_names.get(bit, []) if not name.startswith("$")]
    return min(names, key=len) if names else None


def build(bit):
    if bit in built:
        return built[bit]
    value = signature_patched(bit)
    complement = ~value & MASK
    source = patched.driver.get(bit)
    if value in candidates:
        result = ("net", candidates[value][1])
    elif value == 0:
        result = ("low", None)
    elif complement in candidates:
        # One inverter on a frozen net is the least that can make it
        gates.append(("sg13g2_inv_1", {"A": ("net", candidates[complement][1])}, "Y", public_name(bit)))
        result = ("gate", len(gates) - 1)
    elif source is not None and source[0] == "cell" and patched_cells[source[1]]["type"] in SPARE:
        cell = patched_cells[source[1]]
        master, pin_map, output = SPARE[cell["type"]]
        inputs = {pin_map[pin]: build(bits[0]) for pin, bits in cell["connections"].items() if pin in pin_map}
        gates.append((master, inputs, output, public_name(bit)))
        result = ("gate", len(gates) - 1)
    else:
        fail(f"patched net {public_name(bit) or bit} matches no frozen net and no spare gate drives it")
    built[bit] = result
    return result


# ============================================================================
# Gated net
# ============================================================================

# A change is often a condition on one signal of the frozen logic, such as
# a count that a full value holds. Where one net of the patched module, s,
# gates one frozen net at its loads inside the changed points' fan-in, or
# gates each changed point's own net at the point (n AND s, n AND NOT s,
# n OR s, n OR NOT s), and that gives every point its patched function, the
# patch is s's cone and the gating gates, and the frozen logic stays as it
# is. Copying the changed points' whole cone is the fallback.
def cell_outputs(cell_name):
    cell = frozen_cells[cell_name]
    return [pin for pin in cell["connections"] if (cell["type"], pin) in functions]


def closure(start, step):
    """Everything reached from start, step giving each item's next ones."""
    seen = set()
    stack = list(start)
    while stack:
        item = stack.pop()
        if item not in seen:
            seen.add(item)
            stack.extend(step(item))
    return seen


def combinational_driver(bit):
    source = frozen.driver.get(bit)
    if source is None or source[0] != "cell":
        return None
    expression = functions.get((frozen_cells[source[1]]["type"], source[2]))
    return None if expression is None else (source[1], expression)


def fan_in_cells(bits):
    def inputs(bit):
        driver = combinational_driver(bit)
        if driver is None:
            return []
        cell_name, expression = driver
        return [frozen_cells[cell_name]["connections"][name][0] for name in expression.pins()]
    reached = closure([bit for bit in bits if bit not in ("0", "1", "x", "z")], inputs)
    return {combinational_driver(bit)[0] for bit in reached if combinational_driver(bit) is not None}


def output_bits(cell_name):
    return [frozen_cells[cell_name]["connections"][pin][0] for pin in cell_outputs(cell_name)]


def affected_bits(load_cells):
    def next_cells(cell_name):
        return [load for bit in output_bits(cell_name) for load, _ in frozen.loads.get(bit, [])]
    reached = closure([cell_name for cell_name in load_cells if cell_name in frozen_cells], next_cells)
    return {bit for cell_name in reached if cell_name in frozen_cells for bit in output_bits(cell_name)}


def signature_override(bit, overrides, affected, memo):
    if bit not in affected:
        return signature_frozen(bit)
    if bit in memo:
        return memo[bit]
    _, cell_name, pin = frozen.driver[bit]
    cell = frozen_cells[cell_name]
    expression = functions[(cell["type"], pin)]
    values = {}
    for name in expression.pins():
        if (cell_name, name) in overrides:
            values[name] = overrides[(cell_name, name)]
        else:
            values[name] = signature_override(cell["connections"][name][0], overrides, affected, memo)
    memo[bit] = expression.evaluate(values)
    return memo[bit]


def points_hold(overrides):
    """Every compared point has its patched function with these pin values."""
    affected = affected_bits({cell_name for cell_name, _ in overrides})
    memo = {}
    ordered = sorted(points, key=lambda point: (point[0], point[1]) not in changed_pins)
    for frozen_name, pin, patched_bit, frozen_pin_bit, inverted in ordered:
        wanted = signature_patched(patched_bit)
        if inverted:
            wanted = ~wanted & MASK
        if (frozen_name, pin) in overrides:
            value = overrides[(frozen_name, pin)]
        else:
            value = signature_override(frozen_pin_bit, overrides, affected, memo)
        if value != wanted:
            return False
    return True


GATINGS = {
    "and_not": lambda net, gate: net & ~gate & MASK,
    "and": lambda net, gate: net & gate,
    "or": lambda net, gate: net | gate,
    "or_not": lambda net, gate: (net | ~gate) & MASK,
}

changed_pins = {(frozen_name, pin) for frozen_name, pin, _, _ in changed}
cone = fan_in_cells({frozen.module["cells"][frozen_name]["connections"][pin][0]
                     for frozen_name, pin, _, _ in changed})
frozen_bit_names = {}
for name, bit in frozen.names.items():
    frozen_bit_names.setdefault(bit, []).append(name)
# Nets of the patched module in the changed points' fan-in
def patched_inputs(bit):
    source = patched.driver.get(bit)
    if source is None or source[0] != "cell" or patched_cells[source[1]]["type"] not in GENERIC:
        return []
    return [bits[0] for name, bits in patched_cells[source[1]]["connections"].items() if name != "Y"]


new_signals = sorted((bit for bit in closure([patched_bit for _, _, patched_bit, _ in changed], patched_inputs)
                      if bit not in ("0", "1", "x", "z") and signature_patched(bit) not in (0, MASK)), key=str)

# Frozen cells in series after each cell of the cone, up to a changed
# point: the most on any path
def cells_after(cell_name, memo={}):
    if cell_name not in memo:
        memo[cell_name] = 0
        deepest = 0
        for bit in output_bits(cell_name):
            for load, pin in frozen.loads.get(bit, []):
                if (load, pin) in changed_pins:
                    deepest = max(deepest, 1)
                elif load in cone:
                    deepest = max(deepest, 1 + cells_after(load))
        memo[cell_name] = deepest
    return memo[cell_name]


def signal_cost(signal):
    saved_gates, saved_built = len(gates), dict(built)
    build(signal)
    cost = len(gates) - saved_gates
    del gates[saved_gates:]
    built.clear()
    built.update(saved_built)
    return cost


# A trial is (frozen cells after the gating, new gates, form, its data).
# The patched net is new logic with new wires, so the trial that leaves the
# fewest frozen cells after it is taken, and of those the one with the
# fewest gates: a gate at the adder's increment put the all-ones detector in
# front of the whole carry chain, and run 38's late change missed setup by
# 0.222 ns at the counter's top bit, which had 1.349 ns to spare without it.
choices = []
if not any(inverted for _, _, _, inverted in changed):
    # One frozen net gated at its loads in the changed points' fan-in
    inputs = set()
    for cell_name in cone:
        cell = frozen_cells[cell_name]
        for pin in cell["connections"]:
            if (cell["type"], pin) not in functions:
                inputs.add(cell["connections"][pin][0])
    for net_bit in sorted(inputs - {"0", "1", "x", "z"}, key=str):
        if net_bit not in frozen_bit_names:
            continue
        loads = [(cell_name, pin) for cell_name, pin in frozen.loads.get(net_bit, [])
                 if cell_name in cone or (cell_name, pin) in changed_pins]
        net_value = signature_frozen(net_bit)
        depth = max(0 if load in changed_pins else cells_after(load[0]) for load in loads)
        for signal in new_signals:
            signal_value = signature_patched(signal)
            for kind, gating in GATINGS.items():
                value = gating(net_value, signal_value)
                if value == net_value:
                    continue
                if points_hold({load: value for load in loads}):
                    cost = signal_cost(signal) + (2 if kind == "or_not" else 1)
                    choices.append((depth, cost, "net", (net_bit, signal, kind, loads)))

    # Every changed point's own net gated at the point, with one patched net
    for signal in new_signals:
        signal_value = signature_patched(signal)
        for kind, gating in GATINGS.items():
            overrides = {(frozen_name, pin): gating(signature_frozen(frozen_cells[frozen_name]["connections"][pin][0]),
                                                    signal_value)
                         for frozen_name, pin, _, _ in changed}
            if points_hold(overrides):
                choices.append((0, signal_cost(signal) + 2 * len(changed), "points", (signal, kind)))

reconnections = []


def gate(master, inputs):
    gates.append((master, inputs, "X" if master == "sg13g2_mux2_1" else "Y", None))
    return ("gate", len(gates) - 1)


if choices:
    depth, _, form, data = min(choices, key=lambda choice: choice[:2])
else:
    form = None

if form == "net":
    net_bit, signal, kind, loads = data
    net_name = min(frozen_bit_names[net_bit], key=lambda name: (name.count("$"), len(name), name))
    net_source = ("net", net_name)
    signal_source = build(signal)
    # The patched net passes one gate: the select of a mux whose other
    # input is held low or is the patched net itself, or a NAND whose other
    # input is the frozen net's inverse. On trial top 37t the mux's select
    # took 0.23 ns where a NAND and an inverter took 0.34 ns.
    if kind == "and":
        gate("sg13g2_mux2_1", {"A0": ("low", None), "A1": net_source, "S": signal_source})
    elif kind == "and_not":
        gate("sg13g2_mux2_1", {"A0": net_source, "A1": ("low", None), "S": signal_source})
    elif kind == "or":
        gate("sg13g2_mux2_1", {"A0": net_source, "A1": signal_source, "S": signal_source})
    else:
        gate("sg13g2_nand2_1", {"A": gate("sg13g2_inv_1", {"A": net_source}), "B": signal_source})
    for cell_name, pin in loads:
        reconnections.append((cell_name, pin, ("gate", len(gates) - 1)))
    print(f"patch_cone.py: {net_name} gated ({kind}) with {public_name(signal) or 'an unnamed patched net'} "
          f"at {len(loads)} loads, {depth} frozen cells after it: "
          + ", ".join(f"{cell_name}/{pin}" for cell_name, pin in loads))
elif form == "points":
    signal, kind = data
    signal_source = build(signal)
    # Each point takes its frozen net D joined with p, the patched net or
    # its inverse: D OR p as NOT(NOR(D, p)), NAND(NOT D, NOT p) or a mux
    # selecting p on p; D AND p as NOT(NAND(D, p)), NOR(NOT D, NOT p) or a
    # mux selecting D on p. Each point takes the form that keeps the use of
    # every spare master lowest against a group's make-up (two NAND2, two
    # NOR2, two inverters, one mux), so that the patch spans the fewest
    # groups.
    join = "or" if kind in ("or", "or_not") else "and"
    polarity = {kind in ("or", "and"): signal_source}
    group = {"sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_inv_1": 2, "sg13g2_mux2_1": 1}

    def usage(extra):
        counts = {master: 0 for master in group}
        for master, *_ in gates:
            counts[master] = counts.get(master, 0) + 1
        for master in extra:
            counts[master] += 1
        return max(counts[master] / group[master] for master in group)

    def sign(positive):
        if positive not in polarity:
            polarity[positive] = gate("sg13g2_inv_1", {"A": polarity[not positive]})
        return polarity[positive]

    first, second = ("sg13g2_nor2_1", "sg13g2_nand2_1") if join == "or" else ("sg13g2_nand2_1", "sg13g2_nor2_1")
    forms = {
        "direct": ([first, "sg13g2_inv_1"], True),
        "inverted": (["sg13g2_inv_1", second], False),
        "mux": (["sg13g2_mux2_1"], True),
    }
    for frozen_name, pin, _, _ in changed:
        net_name = min(frozen_bit_names[frozen_cells[frozen_name]["connections"][pin][0]],
                       key=lambda name: (name.count("$"), len(name), name))
        net_source = ("net", net_name)
        options = []
        for name, (masters, positive) in forms.items():
            extra = masters + ([] if positive in polarity else ["sg13g2_inv_1"])
            options.append((usage(extra), len(extra), name))
        _, _, name = min(options)
        if name == "direct":
            source = gate("sg13g2_inv_1", {"A": gate(first, {"A": net_source, "B": sign(True)})})
        elif name == "inverted":
            source = gate(second, {"A": gate("sg13g2_inv_1", {"A": net_source}), "B": sign(False)})
        elif join == "or":
            source = gate("sg13g2_mux2_1", {"A0": net_source, "A1": sign(True), "S": sign(True)})
        else:
            source = gate("sg13g2_mux2_1", {"A0": ("low", None), "A1": net_source, "S": sign(True)})
        reconnections.append((frozen_name, pin, source))
    print(f"patch_cone.py: {len(changed)} points gated ({kind}) with {public_name(signal) or 'an unnamed patched net'}")
else:
    for frozen_name, pin, patched_bit, inverted in changed:
        source = build(patched_bit)
        if inverted:
            fail(f"{frozen_name}/{pin} is stored inverted; the patch does not invert register data")
        reconnections.append((frozen_name, pin, source))

# ============================================================================
# Fan-out of the new gates
# ============================================================================

# No new gate drives more input pins than the Liberty's default fan-out
# limit. A gate over it is copied, each copy with the same inputs, and its
# loads are dealt out among the copies, a load's pins staying together. A
# copy adds a load to each of its inputs, so the pass repeats until no gate
# is over. (The points form ORs one detector into each of 16 count bits: on
# run 40L its inverter drove 23 pins against a limit of 8.)
match = re.search(r"default_max_fanout\s*:\s*([0-9.]+)", open(args.liberty).read())
if not match:
    fail(f"no default_max_fanout in {args.liberty}")
MAX_FANOUT = int(float(match.group(1)))


def gate_loads():
    loads = {}
    for index, (_, inputs, _, _) in enumerate(gates):
        for pin, (kind, reference) in sorted(inputs.items()):
            if kind == "gate":
                loads.setdefault(reference, {}).setdefault(("gate", index), []).append(pin)
    for index, (_, pin, (kind, reference)) in enumerate(reconnections):
        if kind == "gate":
            loads.setdefault(reference, {}).setdefault(("point", index), []).append(pin)
    return loads


copies = 0
while True:
    over = [(reference, consumers) for reference, consumers in sorted(gate_loads().items())
            if sum(len(pins) for pins in consumers.values()) > MAX_FANOUT]
    if not over:
        break
    reference, consumers = over[0]
    chunks = [[]]
    for consumer, pins in consumers.items():
        if sum(len(pins) for _, pins in chunks[-1]) + len(pins) > MAX_FANOUT:
            chunks.append([])
        chunks[-1].append((consumer, pins))
    master, inputs, output, _ = gates[reference]
    for chunk in chunks[1:]:
        gates.append((master, dict(inputs), output, None))
        copies += 1
        source = ("gate", len(gates) - 1)
        for (kind, index), pins in chunk:
            if kind == "gate":
                for pin in pins:
                    gates[index][1][pin] = source
            else:
                frozen_name, pin, _ = reconnections[index]
                reconnections[index] = (frozen_name, pin, source)
print(f"patch_cone.py: {copies} gates copied to hold each new gate to a fan-out of {MAX_FANOUT}")

# ============================================================================
# Check of the patch
# ============================================================================

# The patch on the frozen nets must give every changed point the patched
# function on all patterns
def patch_signature(source):
    kind, reference = source
    if kind == "net":
        return signature_frozen(frozen.names[reference])
    if kind == "low":
        return 0
    master, inputs, _, _ = gates[reference]
    values = {pin: patch_signature(value) for pin, value in inputs.items()}
    if master == "sg13g2_inv_1":
        return ~values["A"] & MASK
    if master == "sg13g2_nand2_1":
        return ~(values["A"] & values["B"]) & MASK
    if master == "sg13g2_nor2_1":
        return ~(values["A"] | values["B"]) & MASK
    return (values["A0"] & ~values["S"] | values["A1"] & values["S"]) & MASK


if not points_hold({(frozen_name, pin): patch_signature(source) for frozen_name, pin, source in reconnections}):
    fail("the patch does not give every compared point its patched function")

# ============================================================================
# Patch for the ECO stage
# ============================================================================

# Every gate gets a net of its own, named after the patched net where it has
# a name
net_names = []
used = set(frozen.database.values())
for index, (master, inputs, output, name) in enumerate(gates):
    net_name = PREFIX + (database_name(name) if name else f"eco_net_{index}")
    while net_name in used:
        net_name += "_eco"
    used.add(net_name)
    net_names.append(net_name)


def tcl_source(source):
    kind, reference = source
    if kind == "gate":
        return "{net {" + net_names[reference] + "}}"
    if kind == "net":
        return "{net {" + frozen.database[reference] + "}}"
    return "{low {}}"


lines = [f"# Written by patch_cone.py from {args.patched} against {args.frozen}", "set ::eco_gates {"]
for index, (master, inputs, output, name) in enumerate(gates):
    pins = " ".join(f"{pin} {tcl_source(source)}" for pin, source in sorted(inputs.items()))
    lines.append(f"  {{{master} {output} {{{net_names[index]}}} {{{pins}}}}}")
lines.append("}")
lines.append("set ::eco_points {")
for frozen_name, pin, source in reconnections:
    lines.append(f"  {{{{{database_name(frozen_name)}}} {pin} {tcl_source(source)}}}")
lines.append("}")
with open(args.tcl, "w") as handle:
    handle.write("\n".join(lines) + "\n")

counts = {}
for master, *_ in gates:
    counts[master] = counts.get(master, 0) + 1
print(f"patch_cone.py: {len(points)} points compared, {len(changed)} changed: "
      + ", ".join(f"{name}/{pin}" for name, pin, _, _ in changed))
print(f"patch_cone.py: {len(gates)} gates: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
