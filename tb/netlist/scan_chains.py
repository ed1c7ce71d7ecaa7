#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py
# Scan chains traced through the gate netlists
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
TIES = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
SCAN_FLOP = "sg13g2_sdf"
FLOP = ("sg13g2_df", "sg13g2_sdf")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*?);", re.S)
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*;\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\}|[^()])*?)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Module:
    """One flat module of a structural netlist: ports, vectors and cell pins."""

    def __init__(self, path, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.aliases = []
        text = self.module_text(path, name)
        for statement in self.statements(text):
            self.read(statement)

    @staticmethod
    def module_text(path, name):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        start = re.search(r"\bmodule\s+\\?" + re.escape(name) + r"[\s(;]", text)
        if not start:
            raise SystemExit(f"FAIL: {path} has no module {name}")
        end = text.find("endmodule", start.end())
        return text[text.find(";", start.end()) + 1:end]

    @staticmethod
    def statements(text):
        current = []
        for line in text.split("\n"):
            current.append(line)
            if line.rstrip().endswith(";"):
                yield "\n".join(current)
                current = []

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in re.findall(r"\\\S+\s|[^,{}\s]+", expression[1:-1]):
                result.extend(self.bits(part))
            return result
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", expression):
            width, value = expression.split("'")
            number = int(value[1:], 2 if value[0] == "b" else 16)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
        if expression.startswith("\\"):
            return [plain(expression)]
        selected = re.fullmatch(r"(\w+)\s*\[(\d+)(?::(\d+))?\]", expression)
        if selected:
            base, high, low = selected.group(1), int(selected.group(2)), selected.group(3)
            if low is None:
                return [f"{base}[{high}]"]
            low = int(low)
            step = -1 if high >= low else 1
            return [f"{base}[{index}]" for index in range(high, low + step, step)]
        if expression in self.vectors:
            high, low = self.vectors[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        return [expression]

    def read(self, statement):
        declared = DECLARATION.match(statement)
        if declared:
            kind, high, low, names = declared.groups()
            for name in re.findall(r"\\\S+|[\w$]+", names):
                name = plain(name)
                if high is not None:
                    self.vectors[name] = (int(high), int(low))
                if kind != "wire":
                    self.ports[name] = kind
            return
        assigned = ASSIGN.match(statement)
        if assigned:
            for target, source in zip(self.bits(assigned.group(1)), self.bits(assigned.group(2))):
                self.aliases.append((source, target))
            return
        instance = INSTANCE.match(statement)
        if not instance:
            return
        cell, name, body = plain(instance.group(1)), plain(instance.group(2)), instance.group(3)
        pins = {pin: self.bits(expression) for pin, expression in PIN.findall(body)}
        self.cells[name] = (cell, pins)

    def port_bits(self, port):
        if port in self.vectors:
            high, low = self.vectors[port]
            step = -1 if high >= low else 1
            return [f"{port}[{index}]" for index in range(high, low + step, step)]
        return [port]


class Tracer:
    """Follows each chain from its scan_in port bit to its scan_out port bit."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = defaultdict(list)
        self.scan_flops = set()
        self.tied = set()
        self.held = set()
        tie_nets = set()
        for name, (cell, pins) in module.cells.items():
            if cell in TIES:
                tie_nets.update(pins.get(TIES[cell], []))
        buffered_from = {}
        for name, (cell, pins) in module.cells.items():
            if cell.startswith(BUFFERS) and pins.get("A") and pins.get("X"):
                buffered_from[pins["X"][0]] = pins["A"][0]
        for name, (cell, pins) in module.cells.items():
            if cell.startswith(BUFFERS) or cell.startswith(INVERTERS):
                for net in pins.get("A", []):
                    self.loads[net].append(("cell", name, cell))
            elif cell.startswith(SCAN_FLOP):
                scan_data = pins.get("SCD", [None])[0]
                if scan_data is None or scan_data.startswith("1'b") or scan_data in tie_nets:
                    self.tied.add(name)
                    continue
                # A flop whose scan input is its own output holds its state
                # while scan_en is high and belongs to no chain (the TAP)
                source = scan_data
                for _ in range(8):
                    if source in pins.get("Q", []) or source not in buffered_from:
                        break
                    source = buffered_from[source]
                if source in pins.get("Q", []):
                    self.held.add(name)
                    continue
                self.scan_flops.add(name)
                self.loads[scan_data].append(("flop", name, cell))
            elif cell in blocks:
                for index, net in enumerate(reversed(pins.get("scan_in", []))):
                    self.loads[net].append(("block", name, index))
        for source, target in module.aliases:
            self.loads[source].append(("alias", target, None))
        self.flops = sum(1 for cell, _ in module.cells.values() if cell.startswith(FLOP))

    def next_stops(self, net):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.module.ports.get(current.split("[")[0]) == "output":
                found.append(("port", current, inverted))
            for kind, name, detail in self.loads.get(current, []):
                if kind == "cell":
                    cell, pins = self.module.cells[name]
                    output = pins.get("Y" if cell.startswith(INVERTERS) else "X", [])
                    if output:
                        pending.append((output[0], inverted ^ cell.startswith(INVERTERS)))
                elif kind == "alias":
                    pending.append((name, inverted))
                else:
                    found.append((kind, (name, detail), inverted))
        return found

    def chain(self, index):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        net = start
        length = 0
        inverted = False
        members = []
        while True:
            stops = [stop for stop in self.next_stops(net) if not (stop[0] == "port" and not stop[1].startswith("scan_out"))]
            if len(stops) != 1:
                places = ", ".join(f"{kind} {place}" for kind, place, _ in stops) or "nothing"
                raise ChainError(f"chain {index}: net {net} after {length} flops reaches {places}")
            kind, place, flipped = stops[0]
            inverted ^= flipped
            if kind == "port":
                if place != end:
                    raise ChainError(f"chain {index} ends on {place}")
                return length, inverted, members
            if kind == "flop":
                name = place[0]
                if name in members:
                    raise ChainError(f"chain {index} loops at {name}")
                members.append(name)
                length += 1
                cell, pins = self.module.cells[name]
                net = pins.get("Q", [None])[0]
                if net is None:
                    raise ChainError(f"chain {index}: {name} has no Q net")
                continue
            name, block_index = place
            cell, pins = self.module.cells[name]
            block = self.blocks[cell]
            length += block[block_index]
            outputs = list(reversed(pins.get("scan_out", [])))
            net = outputs[block_index]
            members.append((name, block_index))


class ChainError(Exception):
    pass


def trace(path, top, blocks):
    module = Module(path, top)
    tracer = Tracer(module, blocks)
    count = len(module.port_bits("scan_in"))
    lengths = []
    chained = set()
    errors = []
    for index in range(count):
        try:
            length, inverted, members = tracer.chain(index)
        except ChainError as error:
            errors.append(str(error))
            lengths.append(None)
            continue
        if inverted:
            errors.append(f"chain {index} inverts its data")
        chained.update(member for member in members if isinstance(member, str))
        lengths.append(length)
    left = tracer.scan_flops - chained
    if left:
        errors.append(f"{len(left)} scan flops with a live SCD are on no chain, e.g. {sorted(left)[0]}")
    return module, tracer, lengths, errors


def damage(path, output):
    """A copy of the partition netlist with the middle flop of chain 1 cut off its predecessor."""
    module = Module(path, "aradec_core")
    length, _, members = Tracer(module, {}).chain(1)
    victim = members[length // 2]
    with open(path) as handle:
        text = handle.read()
    name = victim if re.fullmatch(r"[A-Za-z_][\w$]*", victim) else "\\" + victim + " "
    found = re.search(r"\bsg13g2_sdf\w+\s+" + re.escape(name) + r"\s*\(", text)
    if not found:
        raise SystemExit(f"FAIL: {victim} not found in {path}")
    start = found.start()
    end = text.find(";", start)
    statement = re.sub(r"\.SCD\s*\([^()]*\)", ".SCD(1'b0)", text[start:end], count=1)
    with open(output, "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    print(f"chain 1 cut at flop {length // 2} of {length}: {victim} has SCD tied low")


def compare(log_path, expected_path):
    pattern = re.compile(r"^CHAIN (\d+) LENGTH (\S+)")
    with open(expected_path) as handle:
        expected = dict(pattern.match(line).groups() for line in handle if pattern.match(line))
    simulated = {}
    passed = False
    with open(log_path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                simulated[found.group(1)] = found.group(2).rstrip(",")
            passed |= line.startswith("SCAN PASS")
    failed = not passed or not expected
    print(f"{'chain':>5}  {'netlist':>8}  {'simulated':>9}")
    for chain in sorted(set(expected) | set(simulated), key=int):
        netlist_length = expected.get(chain, "none")
        simulated_length = simulated.get(chain, "failed")
        verdict = "" if netlist_length == simulated_length else "  FAIL"
        failed |= bool(verdict)
        print(f"{chain:>5}  {netlist_length:>8}  {simulated_length:>9}{verdict}")
    if failed:
        print("SCAN SIM FAIL")
        sys.exit(1)
    print(f"SCAN SIM PASS: {len(expected)} chains, {sum(int(value) for value in expected.values())} flops")


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and compare them with a shift simulation")
    parser.add_argument("--core", help="partition netlist")
    parser.add_argument("--top", help="top netlist, whose aradec_core instances take the partition's chains")
    parser.add_argument("--expected", help="one CHAIN line per chain, written by a trace and read by a comparison")
    parser.add_argument("--cycles", help="file written with the shift cycles that the simulation needs")
    parser.add_argument("--compare", metavar="LOG", help="simulation log to compare with --expected")
    parser.add_argument("--damage", metavar="OUT", help="write a copy of --core with chain 1 cut")
    args = parser.parse_args()

    if args.compare:
        compare(args.compare, args.expected)
        return
    if args.damage:
        damage(args.core, args.damage)
        return

    failed = False
    _, core, core_lengths, errors = trace(args.core, "aradec_core", {})
    print(f"aradec_core: {core.flops} flops, {len(core.scan_flops)} on chains, {len(core.tied)} scan flops with SCD tied")
    for message in errors:
        print(f"FAIL  aradec_core {message}")
    failed |= bool(errors)
    lengths = core_lengths
    if args.top:
        if None in core_lengths:
            raise SystemExit("SCAN TRACE FAIL: the partition's chains are broken")
        _, top, lengths, errors = trace(args.top, "aradec_top", {"aradec_core": core_lengths})
        print(f"aradec_top: {top.flops} flops of its own, {len(top.scan_flops)} on chains, {len(top.tied)} scan flops with SCD tied, "
              f"{len(top.held)} holding their own output")
        for message in errors:
            print(f"FAIL  aradec_top {message}")
        failed |= bool(errors)

    with open(args.expected, "w") as handle:
        for index, length in enumerate(lengths):
            shown = "broken" if length is None else length
            print(f"chain {index:2d}  {shown}")
            handle.write(f"CHAIN {index} LENGTH {shown}\n")
    known = [length for length in lengths if length is not None]
    if args.cycles:
        # Enough shifts to flush the longest chain and compare 512 bits more
        with open(args.cycles, "w") as handle:
            handle.write(f"{max(known, default=0) + 512}\n")
    if failed or not lengths:
        print("SCAN TRACE FAIL")
        sys.exit(1)
    print(f"SCAN TRACE PASS: {len(lengths)} chains, {sum(lengths)} flops")


if __name__ == "__main__":
    main()
