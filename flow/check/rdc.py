#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rdc.py
# Reset-domain crossings of the top's RTL
# ----------------------------------------------------------------------------

# The reset sources of a register are the reset ports whose assertion can
# change its asynchronous reset or set input without a clock edge, through
# combinational logic and through the asynchronous reset of other registers,
# whose outputs change when their own reset asserts. test_mode is held at 0.
# A crossing is a pair of registers (S, D) where S is in the combinational
# fan-in of the data or enable input of D, and S has a reset source that D
# does not have. A reset port in that fan-in is a source whose only reset
# source is itself, and the enables of the clock gates in front of D count
# as enables of D. Registers without an asynchronous reset or set, SRAM
# macros among them, are not judged.

import argparse
import json
import re
import sys
import tomllib

parser = argparse.ArgumentParser(description="Reset-domain crossings of a flat netlist against a list of written reasons")
parser.add_argument("netlist", help="JSON netlist written by rdc.tcl")
parser.add_argument("crossings", help="TOML list of the covered crossings")
parser.add_argument("--design", required=True, help="design description that names the top and its reset ports")
args = parser.parse_args()


def undecided(message):
    print(f"ERROR {message}")
    print("RDC FAIL")
    sys.exit(2)


# ============================================================================
# Cell models
# ============================================================================

GATES = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_",
    "$_OAI4_", "$_MUX4_", "$_MUX8_", "$_MUX16_",
}

# Pins of the word-level registers by role
REGISTER_PINS = {
    "$ff":       (None,  (),               ("D",)),
    "$dff":      ("CLK", (),               ("D",)),
    "$dffe":     ("CLK", (),               ("D", "EN")),
    "$adff":     ("CLK", ("ARST",),        ("D",)),
    "$adffe":    ("CLK", ("ARST",),        ("D", "EN")),
    "$aldff":    ("CLK", ("ALOAD", "AD"),  ("D",)),
    "$aldffe":   ("CLK", ("ALOAD", "AD"),  ("D", "EN")),
    "$dffsr":    ("CLK", ("SET", "CLR"),   ("D",)),
    "$dffsre":   ("CLK", ("SET", "CLR"),   ("D", "EN")),
    "$sdff":     ("CLK", (),               ("D", "SRST")),
    "$sdffe":    ("CLK", (),               ("D", "SRST", "EN")),
    "$sdffce":   ("CLK", (),               ("D", "SRST", "EN")),
    "$dlatch":   ("EN",  (),               ("D",)),
    "$adlatch":  ("EN",  ("ARST",),        ("D",)),
    "$dlatchsr": ("EN",  ("SET", "CLR"),   ("D",)),
    "$sr":       (None,  ("SET", "CLR"),   ()),
}

# Kit cells that the RTL instantiates
SRAM_CLOCKS = ("A_CLK", "A_BIST_CLK", "B_CLK", "B_BIST_CLK")
KIT_LOGIC = {"sg13g2_mux2_1", "sg13g2_mux2_2", "sg13g2_mux4_1"}
KIT_CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", ("GATE", "SCE"))}
KIT_MACROS = {
    "RM_IHPSG13_2P_512x32_c2_bm_bist": SRAM_CLOCKS,
    "RM_IHPSG13_2P_256x32_c2_bm_bist": SRAM_CLOCKS,
}

# Immediate assertions have no outputs
IGNORED = {"$check", "$print", "$scopeinfo"}

# ============================================================================
# Inputs
# ============================================================================

try:
    with open(args.design) as file:
        design = json.load(file)
    with open(args.netlist) as file:
        netlist = json.load(file)
    with open(args.crossings, "rb") as file:
        crossing_list = tomllib.load(file)
except (OSError, ValueError) as error:
    undecided(f"cannot read the inputs ({error})")

top_name = design["top"]
reset_ports = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
reset_bit = {port: 1 << index for index, port in enumerate(reset_ports)}

module = netlist["modules"].get(top_name)
if module is None:
    undecided(f"no module {top_name} in {args.netlist}")
for port in reset_ports:
    if module["ports"].get(port, {}).get("direction") != "input":
        undecided(f"reset port {port} is not an input of {top_name}")


def mask_text(mask):
    return ", ".join(port for port in reset_ports if mask & reset_bit[port]) or "none"


# ============================================================================
# Names of net bits
# ============================================================================

aliases = {}
for net_name, net in module["netnames"].items():
    if net["hide_name"]:
        continue
    width = len(net["bits"])
    offset = net.get("offset", 0)
    for position, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            index = offset + (width - 1 - position if net.get("upto") else position)
            aliases.setdefault(bit, []).append((net_name, index, width))


def bit_text(net_name, index, width):
    return net_name if width == 1 else f"{net_name}[{index}]"


def register_name(base, position, width, bit):
    for net_name, index, net_width in aliases.get(bit, []):
        if net_name == base:
            return bit_text(net_name, index, net_width)
    return bit_text(base, position, width)


def net_name(bit):
    names = sorted(aliases.get(bit, []), key=lambda alias: (alias[0].count("."), alias[0]))
    return bit_text(*names[0]) if names else f"net {bit}"


# ============================================================================
# Graph
# ============================================================================

# Each driven bit is either a register output, a port bit, or the output of
# combinational logic with its input bits
registers = []
leaf_of = {}
logic_inputs = {}
clock_steps = {}


def drive(bit, owner):
    if not isinstance(bit, int):
        return
    if bit in leaf_of or bit in logic_inputs:
        undecided(f"{net_name(bit)} has more than one driver ({owner})")


def variable_bits(bits):
    return [bit for bit in bits if isinstance(bit, int)]


for port_name, port in module["ports"].items():
    if port["direction"] == "input":
        width = len(port["bits"])
        for index, bit in enumerate(port["bits"]):
            drive(bit, port_name)
            if isinstance(bit, int):
                leaf_of[bit] = ("port", port_name, bit_text(port_name, index, width))
    elif port["direction"] != "output":
        undecided(f"port {port_name} is {port['direction']}")

for cell_name, cell in module["cells"].items():
    kind = cell["type"]
    pins = cell["connections"]
    directions = cell.get("port_directions", {})
    inputs = variable_bits(bit for pin, bits in pins.items() if directions.get(pin) == "input" for bit in bits)
    outputs = [bit for pin, bits in pins.items() if directions.get(pin) == "output" for bit in bits]
    if set(pins) - set(directions):
        undecided(f"cell {cell_name} ({kind}) has pins without a direction")

    if kind in IGNORED:
        if outputs:
            undecided(f"cell {cell_name} ({kind}) drives a net")
        continue

    if kind in GATES or kind in KIT_LOGIC:
        for bit in outputs:
            drive(bit, cell_name)
            if isinstance(bit, int):
                logic_inputs[bit] = inputs
        if kind in ("$_BUF_", "$_NOT_") or kind in KIT_LOGIC:
            for bit in outputs:
                clock_steps[bit] = (inputs, [] if kind in ("$_BUF_", "$_NOT_") else inputs)
        continue

    if kind in KIT_CLOCK_GATES:
        clock_pin, enable_pins = KIT_CLOCK_GATES[kind]
        enables = variable_bits(bit for pin in enable_pins for bit in pins[pin])
        for bit in outputs:
            drive(bit, cell_name)
            if isinstance(bit, int):
                logic_inputs[bit] = inputs
                clock_steps[bit] = (variable_bits(pins[clock_pin]), enables)
        continue

    if kind in KIT_MACROS:
        clocks = [bit for pin in KIT_MACROS[kind] for bit in pins[pin]]
        index = len(registers)
        registers.append({
            "name": cell_name,
            "clocks": variable_bits(clocks),
            "asynchronous": [],
            "data": [bit for bit in inputs if bit not in clocks],
            "macro": True,
        })
        for bit in outputs:
            drive(bit, cell_name)
            if isinstance(bit, int):
                leaf_of[bit] = ("register", index)
        continue

    if kind in REGISTER_PINS:
        clock_pin, asynchronous_pins, data_pins = REGISTER_PINS[kind]
        width = len(pins["Q"])
        base = cell_name
        if cell_name.startswith("$driver$"):
            base = cell_name[len("$driver$"):]
        elif cell_name.startswith("$memory\\"):
            base = cell_name[len("$memory\\"):cell_name.rindex("$")]

        def pin_bits(pin, position):
            bits = pins.get(pin)
            if bits is None:
                undecided(f"register {cell_name} ({kind}) has no pin {pin}")
            return bits if len(bits) == 1 else [bits[position]]

        for position, bit in enumerate(pins["Q"]):
            if not isinstance(bit, int):
                continue
            drive(bit, cell_name)
            index = len(registers)
            name = register_name(base, position, width, bit) if not base.startswith("$") else net_name(bit)
            registers.append({
                "name": name,
                "clocks": variable_bits(pin_bits(clock_pin, position)) if clock_pin else [],
                "asynchronous": variable_bits(b for pin in asynchronous_pins for b in pin_bits(pin, position)),
                "data": variable_bits(b for pin in data_pins for b in pin_bits(pin, position)),
                "macro": False,
            })
            leaf_of[bit] = ("register", index)
        continue

    undecided(f"cell {cell_name} is of unknown type {kind}")


# ============================================================================
# Cone traversal
# ============================================================================

def fold(root, memo, leaf_value, combine, empty):
    if root in memo:
        return memo[root]
    stack = [(root, False)]
    on_path = set()
    while stack:
        bit, expanded = stack.pop()
        if bit in memo and not expanded:
            continue
        inputs = logic_inputs.get(bit)
        if inputs is None:
            memo[bit] = leaf_value(bit)
        elif expanded:
            on_path.discard(bit)
            value = empty
            for input_bit in inputs:
                value = combine(value, memo[input_bit])
            memo[bit] = value
        else:
            if bit in on_path:
                undecided(f"combinational loop through {net_name(bit)}")
            on_path.add(bit)
            stack.append((bit, True))
            stack.extend((input_bit, False) for input_bit in inputs if input_bit not in memo)
    return memo[root]


def leaf_set(bit):
    leaf = leaf_of.get(bit)
    return frozenset([leaf]) if leaf else frozenset()


# ============================================================================
# Reset sources
# ============================================================================

async_memo = {}
async_leaves = {}
for index, register in enumerate(registers):
    if register["asynchronous"]:
        leaves = frozenset()
        for bit in register["asynchronous"]:
            leaves |= fold(bit, async_memo, leaf_set, frozenset.union, frozenset())
        async_leaves[index] = leaves
        for leaf in leaves:
            if leaf[0] == "port" and leaf[1] not in reset_bit:
                undecided(f"the asynchronous input of {register['name']} is reached from port {leaf[2]}, which is not a reset")

masks = [0] * len(registers)
changed = True
while changed:
    changed = False
    for index, leaves in async_leaves.items():
        mask = 0
        for leaf in leaves:
            mask |= reset_bit[leaf[1]] if leaf[0] == "port" else masks[leaf[1]]
        if mask != masks[index]:
            masks[index] = mask
            changed = True


def leaf_mask(bit):
    leaf = leaf_of.get(bit)
    if leaf is None:
        return 0
    if leaf[0] == "port":
        return reset_bit.get(leaf[1], 0)
    return masks[leaf[1]]


def leaf_name(leaf):
    return leaf[2] if leaf[0] == "port" else registers[leaf[1]]["name"]


# ============================================================================
# Enables of clock gates
# ============================================================================

clock_memo = {}


def clock_enables(root):
    if root in clock_memo:
        return clock_memo[root]
    enables = set()
    seen = set()
    stack = [root]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        step = clock_steps.get(bit)
        if step is None:
            enables.add(bit)
        else:
            stack.extend(step[0])
            enables.update(step[1])
    clock_memo[root] = enables
    return enables


# ============================================================================
# Crossings
# ============================================================================

signature_memo = {}
crossings = []
judged = 0
macros = 0
by_sources = {}
for index, register in enumerate(registers):
    if register["macro"]:
        macros += 1
    if not register["asynchronous"]:
        continue
    judged += 1
    by_sources[masks[index]] = by_sources.get(masks[index], 0) + 1

    fanin = list(register["data"])
    for bit in register["clocks"]:
        fanin.extend(clock_enables(bit))
    foreign = ~masks[index]
    signature = 0
    for bit in fanin:
        signature |= fold(bit, signature_memo, leaf_mask, int.__or__, 0)
    if not signature & foreign:
        continue

    # Sources found by a walk that skips cones without a foreign reset
    sources = set()
    seen = set()
    stack = list(fanin)
    while stack:
        bit = stack.pop()
        if bit in seen or not signature_memo[bit] & foreign:
            continue
        seen.add(bit)
        if bit in logic_inputs:
            stack.extend(input_bit for input_bit in logic_inputs[bit] if input_bit not in seen)
        else:
            sources.add(leaf_of[bit])
    for leaf in sources:
        source_mask = reset_bit[leaf[1]] if leaf[0] == "port" else masks[leaf[1]]
        crossings.append((register["name"], leaf_name(leaf), source_mask & foreign))


# ============================================================================
# Crossing list
# ============================================================================

def pattern_regex(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def matches(regex, name):
    return regex.fullmatch(name) or regex.fullmatch(re.sub(r"\[\d+\]$", "", name))


entries = []
for number, entry in enumerate(crossing_list.get("crossing", []), start=1):
    unknown = set(entry) - {"to", "from", "reason"}
    if unknown:
        undecided(f"entry {number} has unknown keys {sorted(unknown)}")
    for key in ("to", "from"):
        if key in entry and (not isinstance(entry[key], str) or not entry[key]):
            undecided(f"entry {number}: {key} must be a pattern string")
    if "to" not in entry:
        undecided(f"entry {number} has no destination pattern")
    if not isinstance(entry.get("reason"), str) or not entry["reason"].strip():
        undecided(f"entry {number} has no written reason")
    entries.append({
        "number": number,
        "to": entry["to"],
        "from": entry.get("from"),
        "to_regex": pattern_regex(entry["to"]),
        "from_regex": pattern_regex(entry["from"]) if "from" in entry else None,
        "used": 0,
    })
if set(crossing_list) - {"crossing"}:
    undecided(f"unknown tables in {args.crossings}: {sorted(set(crossing_list) - {'crossing'})}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


listing = []
uncovered = 0
for destination, source, mask in sorted(crossings, key=lambda crossing: (natural(crossing[0]), natural(crossing[1]))):
    cover = None
    for entry in entries:
        if matches(entry["to_regex"], destination) and (entry["from_regex"] is None or matches(entry["from_regex"], source)):
            cover = entry
            break
    if cover:
        cover["used"] += 1
        listing.append(("COVERED", f"entry {cover['number']}", destination, source, mask_text(mask)))
    else:
        uncovered += 1
        listing.append(("UNCOVERED", "-", destination, source, mask_text(mask)))

unused = [entry for entry in entries if not entry["used"]]

# ============================================================================
# Report
# ============================================================================

print(f"Reset-domain crossings of {top_name}, reset ports {', '.join(reset_ports)}, test_mode at 0")
print()
summary = [
    ("registers (bits, SRAM macros as one each)", len(registers), ""),
    ("  judged", judged, ""),
    ("  not judged", len(registers) - judged, f"no asynchronous reset or set, {macros} SRAM macros among them"),
]
for mask in sorted(by_sources):
    summary.append((f"  judged, reset sources {mask_text(mask)}", by_sources[mask], ""))
summary += [
    ("crossings", len(crossings), ""),
    ("  covered", len(crossings) - uncovered, ""),
    ("  not covered", uncovered, ""),
    ("list entries", len(entries), ""),
    ("  matching nothing", len(unused), ""),
]
for label, count, note in summary:
    print(f"{label:<48}{count:>8}   {note}".rstrip())
print()

width_destination = max([len(line[2]) for line in listing] + [11])
width_source = max([len(line[3]) for line in listing] + [6])
print(f"{'':<10}{'Entry':<10}{'Destination':<{width_destination}}  {'Source':<{width_source}}  Reset sources not at the destination")
for status, entry_text, destination, source, reset_text in listing:
    print(f"{status:<10}{entry_text:<10}{destination:<{width_destination}}  {source:<{width_source}}  {reset_text}")
print()

print(f"{'':<10}{'Entry':<10}{'Crossings':>9}  Patterns")
for entry in entries:
    source_text = f" from {entry['from']}" if entry["from"] else ""
    status = "USED" if entry["used"] else "UNUSED"
    print(f"{status:<10}{'entry ' + str(entry['number']):<10}{entry['used']:>9}  to {entry['to']}{source_text}")
print()

if uncovered or unused:
    print("RDC FAIL")
    sys.exit(1)
print("RDC PASS")
