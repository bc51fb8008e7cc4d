#!/usr/bin/env python3
"""Scan chain tracing and flush comparison"""

import argparse
import json
import re
import sys

CHAINS = 16
FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.X | re.S)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class ParseError(Exception):
    pass


def say(message):
    print(f"scan_flush: {message}", flush=True)


def tokenize(text, source):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{source}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name" if SIMPLE_NAME.match(value) else "escaped"
        tokens.append((kind, value))
    if position != len(text):
        raise ParseError(f"{source}: cannot read the end of the file")
    return tokens


def constant_bits(literal):
    """Bits of a sized binary or hex literal, most significant first."""
    match = re.fullmatch(r"(\d*)'([bBhH])([0-9a-fA-FxXzZ_]+)", literal)
    if not match:
        raise ParseError(f"constant {literal} is not handled")
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "").lower()
    if match.group(2) in "bB":
        bits = list(digits)
    else:
        bits = []
        for digit in digits:
            bits += list(digit * 4) if digit in "xz" else list(format(int(digit, 16), "04b"))
    bits = (["0"] * width + bits)[-width:]
    return ["'" + bit for bit in bits]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.tokens = tokenize(handle.read(), path)
        self.index = 0
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        self.parse()

    # Read tokens
    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise ParseError(f"expected {value or 'more text'}, found {token[1]!r} at token {self.index}")
        self.index += 1
        return token

    def take_name(self):
        kind, value = self.take()
        if kind == "name":
            return value
        if kind == "escaped":
            return "\\" + value
        raise ParseError(f"expected a name, found {value!r} at token {self.index}")

    def take_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def bits(self, name, selection=None):
        if selection is None:
            selection = self.ranges.get(name)
            if selection is None:
                return [name]
        high, low = selection
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    # Parse an expression into bit nets, most significant first
    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.take_name()
        if self.peek()[1] != "[":
            return self.bits(name)
        self.take("[")
        high = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            return self.bits(name, (high, low))
        self.take("]")
        return [f"{name}[{high}]"]

    # Parse the module body
    def parse(self):
        self.take("module")
        self.name = self.take_name()
        self.take("(")
        while self.peek()[1] != ")":
            self.port_order.append(self.take_name())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise ParseError(f"assign of {len(right)} bits to {len(left)}")
                self.aliases += list(zip(left, right))
            elif kind == "name":
                self.instance()
            else:
                raise ParseError(f"statement starting with {value!r} is not handled")
        if self.peek()[0] != "end":
            raise ParseError("text after the first module is not handled")

    def declaration(self):
        direction = self.take()[1]
        selection = self.take_range()
        while True:
            name = self.take_name()
            if selection is not None:
                self.ranges[name] = selection
            if direction != "wire":
                self.ports[name] = direction
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        cell = self.take_name()
        if self.peek()[1] == "#":
            raise ParseError(f"parameters on {cell} are not handled")
        name = self.take_name()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise ParseError(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)


def read_models(paths):
    """Module names and their pin directions from the simulation models."""
    models = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            direction = None
            for word in re.findall(r"\[[^\]]*\]|[A-Za-z_]\w*|[;)]", match.group(2)):
                if word in ("input", "output", "inout"):
                    direction = word
                elif word in (";", ")"):
                    direction = None
                elif direction and word[0] != "[" and word not in ("reg", "wire", "logic", "signed"):
                    pins[word] = direction
            models[match.group(1)] = pins
    return models


def twin(cell, models):
    """Name of the model that simulates a cell: its own, else the RVT one."""
    if cell in models:
        return cell
    match = re.fullmatch(r"(.+_ASAP7_75t_)(L|SL|R)", cell)
    if match and match.group(1) + "R" in models:
        return match.group(1) + "R"
    return None


class Union:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("'"):
                first, second = second, first
            self.parent[second] = first


def trace(netlist, models):
    """Walk each chain back from scan_out to scan_in."""
    errors = []
    nets = Union()
    for left, right in netlist.aliases:
        nets.join(left, right)

    # Find the driver of every net
    drivers = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            for bit in netlist.bits(port):
                drivers.setdefault(nets.find(bit), []).append(("port", bit))
    for name, (cell, pins) in netlist.instances.items():
        model = models[twin(cell, models)]
        for pin, bits in pins.items():
            if pin not in model:
                raise ParseError(f"{cell} has no pin {pin} (instance {name})")
            if model[pin] != "input":
                for bit in bits:
                    if not bit.startswith("'"):
                        drivers.setdefault(nets.find(bit), []).append((name, pin))

    def single(pins, pin, name):
        bits = pins.get(pin)
        if not bits or len(bits) != 1:
            raise ParseError(f"pin {pin} of {name} is not one bit")
        return nets.find(bits[0])

    def driver(net):
        if net.startswith("'"):
            return ("constant", net[1:])
        found = drivers.get(net, [])
        if len(found) != 1:
            return ("drivers", str(len(found)))
        return found[0]

    chains = []
    for chain in range(CHAINS):
        net = nets.find(f"scan_out[{chain}]")
        parity = 0
        between = {"buffers": 0, "inverters": 0}
        flops = []
        seen = set()
        problem = None
        while problem is None:
            source, pin = driver(net)
            if source == "port":
                if pin != f"scan_in[{chain}]":
                    problem = f"reaches port {pin}"
                break
            if source == "constant":
                problem = f"is tied to constant {pin}"
                break
            if source == "drivers":
                problem = f"net {net} has {pin} drivers"
                break
            if source in seen:
                problem = f"loops at {source}"
                break
            seen.add(source)
            cell, pins = netlist.instances[source]
            if FLOP.match(cell) and pin == "QN":
                flops.append(source)
                parity ^= 1
                net = single(pins, "SI", source)
            elif BUFFER.match(cell) and pin == "Y":
                between["buffers"] += 1
                net = single(pins, "A", source)
            elif INVERTER.match(cell) and pin == "Y":
                between["inverters"] += 1
                parity ^= 1
                net = single(pins, "A", source)
            else:
                problem = f"passes {cell} {source} pin {pin}"
        flops.reverse()
        if problem:
            errors.append(f"chain {chain} {problem}" + (f" before {flops[0]}" if flops else ""))
        chains.append({"chain": chain, "length": len(flops), "parity": parity,
                       "traced": problem is None, **between, "flops": flops})

    # Check that every scan flop is on exactly one chain
    all_flops = {name for name, (cell, _) in netlist.instances.items() if FLOP.match(cell)}
    placed = {}
    for entry in chains:
        for flop in entry["flops"]:
            placed.setdefault(flop, []).append(entry["chain"])
    shared = [flop for flop, owners in placed.items() if len(owners) > 1]
    missing = sorted(all_flops - set(placed))
    for flop in shared[:5]:
        errors.append(f"{flop} is on chains {placed[flop]}")
    if len(shared) > 5:
        errors.append(f"{len(shared) - 5} more flops are on two chains")
    for flop in missing[:5]:
        errors.append(f"{flop} is on no chain")
    if len(missing) > 5:
        errors.append(f"{len(missing) - 5} more flops are on no chain")

    # Check that every shift enable comes from scan_en
    wrong_enable = []
    for flop in sorted(all_flops):
        net = single(netlist.instances[flop][1], "SE", flop)
        inverted = 0
        for _ in range(64):
            source, pin = driver(net)
            if source in ("port", "constant", "drivers"):
                break
            cell, pins = netlist.instances[source]
            if BUFFER.match(cell) and pin == "Y":
                net = single(pins, "A", source)
            elif INVERTER.match(cell) and pin == "Y":
                inverted ^= 1
                net = single(pins, "A", source)
            else:
                source, pin = cell, pin
                break
        if (source, pin, inverted) != ("port", "scan_en", 0):
            wrong_enable.append(f"{flop} (SE from {source} {pin})")
    for flop in wrong_enable[:5]:
        errors.append(f"shift enable of {flop} is not scan_en")
    if len(wrong_enable) > 5:
        errors.append(f"{len(wrong_enable) - 5} more flops have their shift enable elsewhere")

    # Check that each chain has one clock port
    roots = {}

    def clock_root(net):
        path = []
        inverted = 0
        result = None
        for _ in range(256):
            if net in roots:
                result = roots[net]
                break
            path.append((net, inverted))
            source, pin = driver(net)
            if source == "port":
                result = (pin, 0)
                break
            if source in ("constant", "drivers"):
                result = (f"{source} {pin}", 0)
                break
            cell, pins = netlist.instances[source]
            if BUFFER.match(cell) and pin == "Y":
                net = single(pins, "A", source)
            elif INVERTER.match(cell) and pin == "Y":
                inverted ^= 1
                net = single(pins, "A", source)
            elif cell.startswith("ICG") and pin == "GCLK":
                net = single(pins, "CLK", source)
            else:
                result = (f"{cell} pin {pin}", 0)
                break
        if result is None:
            result = ("a path too deep", 0)
        for step, step_inverted in path:
            roots[step] = (result[0], result[1] ^ inverted ^ step_inverted)
        return roots[path[0][0]] if path else result

    for entry in chains:
        clocks = set()
        for flop in entry["flops"]:
            port, inverted = clock_root(single(netlist.instances[flop][1], "CLK", flop))
            clocks.add(port + (" inverted" if inverted else ""))
        entry["clock"] = ", ".join(sorted(clocks)) or "-"
        if len(clocks) > 1 or clocks - {"clk", "axi_aclk"}:
            errors.append(f"chain {entry['chain']} is clocked from {entry['clock']}")

    return chains, len(all_flops), errors


def prepare(arguments):
    models = read_models(arguments.models)
    say(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    cells = {}
    for cell, _ in netlist.instances.values():
        cells[cell] = cells.get(cell, 0) + 1
    say(f"module {netlist.name}: {len(netlist.instances)} instances of {len(cells)} cells, "
        f"{len(netlist.ports)} ports")
    if netlist.name != "defect_screen":
        raise ParseError(f"top module is {netlist.name}, not defect_screen")
    for port, direction in (("scan_in", "input"), ("scan_out", "output"), ("scan_en", "input"),
                            ("clk", "input"), ("axi_aclk", "input")):
        if netlist.ports.get(port) != direction:
            raise ParseError(f"no {direction} port {port}")
    for port in ("scan_in", "scan_out"):
        if len(netlist.bits(port)) != CHAINS:
            raise ParseError(f"{port} is not {CHAINS} bits wide")
    unmodelled = sorted(cell for cell in cells if twin(cell, models) is None)
    if unmodelled:
        raise ParseError(f"no simulation model for {', '.join(unmodelled)}")

    # Trace the chains
    chains, flop_count, errors = trace(netlist, models)
    positions = sum(entry["length"] for entry in chains)
    distinct = len({flop for entry in chains for flop in entry["flops"]})
    say(f"traced {CHAINS} chains, {positions} positions holding {distinct} of {flop_count} scan flops")
    for error in errors:
        say(f"trace error: {error}")

    # Write the simulation copy under the model names
    renamed = 0

    def rename(match):
        nonlocal renamed
        if match.group(2) not in cells:
            return match.group(0)
        renamed += 1
        return match.group(1) + twin(match.group(2), models)

    with open(arguments.netlist) as handle:
        text = handle.read()
    text = re.sub(r"^([ \t]*)([A-Za-z_]\w*)(?=[ \t]+\S)", rename, text, flags=re.M)
    if renamed != len(netlist.instances):
        raise ParseError(f"renamed {renamed} cell references for {len(netlist.instances)} instances")
    with open(arguments.simulation, "w") as handle:
        handle.write(text)

    # Write the testbench port list, other inputs held low
    driven = {"clk": "clock", "axi_aclk": "clock", "scan_en": "1'b1", "scan_in": "scan_in",
              "scan_out": "scan_out"}
    with open(arguments.ports, "w") as handle:
        lines = []
        for port in netlist.port_order:
            if port in driven:
                lines.append(f".{port}({driven[port]})")
            elif netlist.ports[port] == "input":
                lines.append(f".{port}('0)")
            else:
                lines.append(f".{port}()")
        handle.write(",\n".join(lines) + "\n")

    with open(arguments.chains, "w") as handle:
        json.dump({"netlist": arguments.netlist, "flops": flop_count, "errors": errors,
                   "longest": max(entry["length"] for entry in chains), "chains": chains}, handle)


def compare_database(chains, path):
    """Chains traced by OpenROAD in the database, against the netlist ones."""
    errors = []
    database = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "flops":
                database["flops"] = int(fields[1])
            elif fields[0] == "error":
                errors.append("database: " + " ".join(fields[1:]))
            else:
                database.setdefault(int(fields[0]), []).append(fields[2])
    for entry in chains:
        flops = database.get(entry["chain"], [])
        # Compare names without their escapes
        netlist_flops = [flop.replace("\\", "") for flop in entry["flops"]]
        if [flop.replace("\\", "") for flop in flops] != netlist_flops:
            errors.append(f"chain {entry['chain']}: {len(flops)} flops in the database, "
                          f"{len(entry['flops'])} in the netlist, or another order")
    return database.get("flops"), errors


def compare(arguments):
    with open(arguments.chains) as handle:
        traced = json.load(handle)
    chains = traced["chains"]
    errors = list(traced["errors"])

    if arguments.database:
        flops, database_errors = compare_database(chains, arguments.database)
        errors += database_errors
        if flops != traced["flops"]:
            errors.append(f"database has {flops} scan flops, netlist {traced['flops']}")
        say(f"database chains {'differ' if database_errors else 'agree'}, "
            f"{flops} scan flops in the database")

    # Read the samples, bit 15 first
    samples = []
    with open(arguments.samples) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or len(fields[1]) != CHAINS or len(fields[2]) != CHAINS:
                raise ParseError(f"sample line {line.strip()!r} is not handled")
            samples.append((fields[1], fields[2].lower()))
    cycles = len(samples)
    say(f"{cycles} cycles sampled")

    print(f"{'':>5} {'traced':-^42}  {'simulated':-^35}")
    print(f"{'chain':>5} {'clock':>8} {'flops':>6} {'buffers':>8} {'inverters':>9} {'parity':>8}  "
          f"{'delay':>6} {'parity':>8} {'mismatches':>10} {'X':>8}  result")
    failed = 0
    for entry in chains:
        chain = entry["chain"]
        column = CHAINS - 1 - chain
        shifted = [int(sample[0][column]) for sample in samples]
        seen = [sample[1][column] for sample in samples]

        # Find the first delay that matches every later sample
        measured = None
        for delay in range(cycles // 2 + 1):
            for parity in (0, 1):
                if all(seen[cycle] == str(shifted[cycle - delay] ^ parity)
                       for cycle in range(delay, cycles)):
                    measured = (delay, parity)
                    break
            if measured:
                break

        # Count bad samples once the traced chain has filled
        length, parity = entry["length"], entry["parity"]
        unknown = sum(1 for cycle in range(length, cycles) if seen[cycle] not in "01")
        wrong = sum(1 for cycle in range(length, cycles)
                    if seen[cycle] in "01" and seen[cycle] != str(shifted[cycle - length] ^ parity))
        problems = []
        if not entry["traced"]:
            problems.append("trace broken")
        if cycles < 2 * length:
            problems.append("run too short")
        if unknown:
            problems.append("X at scan_out")
        if wrong:
            problems.append("wrong bits")
        if measured != (length, parity):
            problems.append("delay or parity differs")
        failed += bool(problems)
        shown = f"{measured[0]:>6} {'inverted' if measured[1] else 'true':>8}" if measured \
            else f"{'none':>6} {'-':>8}"
        print(f"{chain:>5} {entry['clock']:>8} {length:>6} {entry['buffers']:>8} {entry['inverters']:>9} "
              f"{'inverted' if parity else 'true':>8}  {shown} {wrong:>10} {unknown:>8}  "
              + ("FAIL (" + ", ".join(problems) + ")" if problems else "pass"), flush=True)

    for error in errors:
        say(f"error: {error}")
    if failed or errors:
        say(f"FAIL ({failed} of {CHAINS} chains failed, {len(errors)} structural errors)")
        return 1
    say(f"PASS (all {CHAINS} chains, {traced['flops']} scan flops)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="trace the chains and write the simulation inputs")
    step.add_argument("netlist")
    step.add_argument("--models", nargs="+", required=True)
    step.add_argument("--simulation", required=True)
    step.add_argument("--ports", required=True)
    step.add_argument("--chains", required=True)
    step = commands.add_parser("compare", help="judge the simulated shift against the trace")
    step.add_argument("chains")
    step.add_argument("samples")
    step.add_argument("--database")
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return compare(arguments)
    except (ParseError, OSError, ValueError, KeyError) as error:
        say(f"FAIL ({error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
