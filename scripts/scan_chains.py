#!/usr/bin/env python3
# Scan chain trace
import argparse
import re
import sys

CHAINS = 9
CLOCK_OF_CHAIN = ["clk"] * 8 + ["cfg_clk"]
TILE_MODULE = "xtc_tile"

# Standard cells by the pins that the trace crosses
FLOP = re.compile(r"sg13g2_s?df\w*$")
LATCH = re.compile(r"sg13g2_dl[lh]\w*$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)\w*$")
CELL_OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}

TOKEN = re.compile(
    r"\\\S+"
    r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+"
    r"|[()\[\]{},;.:=#]"
)


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    width, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        digits = format(number, "b")
    size = int(width) if width else len(digits)
    digits = digits.rjust(size, "0")[-size:]
    return [f"1'b{digit}" for digit in digits]


class Parser:
    def __init__(self, path):
        self.items = tokens(path)
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise TraceError(f"{self.path}: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def number(self):
        return int(self.take())

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                self.assignment(module)
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind != "wire":
                module.direction[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        return module.bits(token)

    def assignment(self, module):
        targets = self.expression(module)
        self.take("=")
        sources = self.expression(module)
        self.take(";")
        if len(targets) != len(sources):
            raise TraceError(f"{self.path}: assign of {len(sources)} bits to {len(targets)}")
        for target, source in zip(targets, sources):
            add_driver(module, target, ("assign", source))

    def instance(self, module, cell):
        instance = Instance(cell, self.take())
        if self.peek() == "#":
            raise TraceError(f"{self.path}: parameters on {instance.name}")
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[instance.name] = instance


def add_driver(module, net, driver):
    if net.startswith("1'b"):
        raise TraceError(f"{module.name}: constant {net} driven")
    if net in module.drivers:
        raise TraceError(f"{module.name}: net {net} has more than one driver")
    module.drivers[net] = driver


def index_drivers(module, submodules):
    for instance in module.instances.values():
        sub = submodules.get(instance.cell)
        for pin, bits in instance.pins.items():
            if sub is not None:
                if sub.direction.get(pin) != "output":
                    continue
                names = sub.bits(pin)
                if len(names) != len(bits):
                    raise TraceError(f"{instance.name}.{pin}: {len(bits)} bits on a {len(names)}-bit port")
                for net, port_bit in zip(bits, names):
                    if not net.startswith("1'b"):
                        add_driver(module, net, ("port", instance, port_bit))
            elif pin in CELL_OUTPUTS:
                for offset, net in enumerate(bits):
                    add_driver(module, net, ("pin", instance, pin, offset))


def instance_net(instance, sub, port_bit):
    name = port_bit.split("[")[0]
    position = sub.bits(name).index(port_bit)
    return instance.pins[name][position]


class Design:
    def __init__(self, top, tile):
        self.top = top
        self.tile = tile
        self.tile_chains = {}
        self.clock_roots = {}

    # Walk one module's scan path from an output port bit back to an input port bit
    def walk(self, module, net, submodules):
        flops = []
        seen = set()
        inverted = False
        while True:
            if module.direction.get(net.split("[")[0]) == "input" and net not in module.drivers:
                return flops, net, inverted
            driver = module.drivers.get(net)
            if driver is None:
                raise TraceError(f"{module.name}: {net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                instance, port_bit = driver[1], driver[2]
                sub = submodules[instance.cell]
                sub_flops, sub_start, sub_inverted = self.tile_chain(port_bit)
                flops.extend(f"{instance.name}/{flop}" for flop in sub_flops)
                inverted ^= sub_inverted
                net = instance_net(instance, sub, sub_start)
                continue
            instance, pin = driver[1], driver[2]
            if FLOP.match(instance.cell) and pin == "Q":
                if instance.name in seen:
                    raise TraceError(f"{module.name}: scan path loops at {instance.name}")
                seen.add(instance.name)
                flops.append(instance.name)
                net = single(instance, "SCD")
            elif BUFFER.match(instance.cell):
                net = single(instance, "A")
            elif INVERTER.match(instance.cell):
                inverted = not inverted
                net = single(instance, "A")
            else:
                raise TraceError(f"{module.name}: scan path runs through {instance.cell} {instance.name}")

    def tile_chain(self, port_bit):
        if port_bit not in self.tile_chains:
            self.tile_chains[port_bit] = self.walk(self.tile, port_bit, {})
        return self.tile_chains[port_bit]

    # Follow a clock pin back through the tree to an input port of the module
    def clock_root(self, module, net):
        key = (module.name, net)
        if key in self.clock_roots:
            return self.clock_roots[key]
        start = net
        while True:
            if module.direction.get(net.split("[")[0]) == "input" and net not in module.drivers:
                root = net
                break
            driver = module.drivers.get(net)
            if driver is None:
                raise TraceError(f"{module.name}: clock net {net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                raise TraceError(f"{module.name}: clock {start} comes from {driver[1].name}")
            instance = driver[1]
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = single(instance, "A")
            elif CLOCK_GATE.match(instance.cell):
                net = single(instance, "CLK")
            else:
                raise TraceError(f"{module.name}: clock {start} passes {instance.cell} {instance.name}")
        self.clock_roots[key] = root
        return root

    def flop_clock(self, path):
        if "/" not in path:
            return self.clock_root(self.top, single(self.top.instances[path], "CLK"))
        outer, inner = path.split("/", 1)
        tile_port = self.clock_root(self.tile, single(self.tile.instances[inner], "CLK"))
        instance = self.top.instances[outer]
        return self.clock_root(self.top, instance_net(instance, self.tile, tile_port))


def single(instance, pin):
    bits = instance.pins.get(pin)
    if not bits or len(bits) != 1:
        raise TraceError(f"{instance.name}: pin {pin} is not connected to one net")
    return bits[0]


def flops_of(module, prefix=""):
    return [prefix + name for name, instance in module.instances.items()
            if FLOP.match(instance.cell) or LATCH.match(instance.cell)]


def main():
    parser = argparse.ArgumentParser(description="Trace and count the scan chains of the top")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--lengths", help="memory file of chain lengths for the testbench")
    parser.add_argument("--list", help="file listing every chain's flops, scan_in end first")
    options = parser.parse_args()

    # Read both netlists
    try:
        tile = Parser(options.tile).modules()[TILE_MODULE]
        top_modules = Parser(options.top).modules()
        top = top_modules["xtc_top"]
        index_drivers(tile, {})
        index_drivers(top, {TILE_MODULE: tile})
    except (TraceError, KeyError, OSError, ValueError, IndexError) as error:
        print(f"FAIL scan_trace_read: {error}")
        return 1
    tiles = [name for name, instance in top.instances.items() if instance.cell == TILE_MODULE]
    print(f"[scan] top: {len(top.instances)} cells, {len(tiles)} tiles; "
          f"tile: {len(tile.instances)} cells")

    # Trace every chain from scan_out back to scan_in
    design = Design(top, tile)
    failures = 0
    chains = []
    for chain in range(CHAINS):
        name = f"scan_trace_chain{chain}"
        try:
            flops, start, inverted = design.walk(top, f"scan_out[{chain}]", {TILE_MODULE: tile})
            flops.reverse()
            clocks = sorted({design.flop_clock(flop) for flop in flops})
        except TraceError as error:
            print(f"FAIL {name}: {error}")
            failures += 1
            chains.append(None)
            continue
        chains.append((flops, inverted))
        in_tiles = sum(1 for flop in flops if "/" in flop)
        figure = (f"{len(flops)} flops ({in_tiles} in tiles, {len(flops) - in_tiles} in the top), "
                  f"from {start}, clock {'+'.join(clocks) or 'none'}"
                  f"{', inverting' if inverted else ''}")
        problems = []
        if start != f"scan_in[{chain}]":
            problems.append(f"starts at {start}")
        if clocks != [CLOCK_OF_CHAIN[chain]]:
            problems.append(f"expected clock {CLOCK_OF_CHAIN[chain]} alone")
        if problems:
            print(f"FAIL {name}: {figure}; {', '.join(problems)}")
            failures += 1
        else:
            print(f"PASS {name}: {figure}")

    # Hold the chains to every flop of both netlists, each once
    expected = flops_of(top) + [f"{outer}/{flop}" for outer in tiles for flop in flops_of(tile)]
    counts = {}
    for entry in chains:
        for flop in entry[0] if entry else []:
            counts[flop] = counts.get(flop, 0) + 1
    missing = [flop for flop in expected if flop not in counts]
    repeated = [flop for flop, count in counts.items() if count > 1]
    known = set(expected)
    unknown = [flop for flop in counts if flop not in known]
    figure = (f"{sum(counts.values())} flops in chains of {len(expected)} "
              f"({len(flops_of(top))} in the top, {len(tiles)} x {len(flops_of(tile))} in tiles), "
              f"{len(missing)} missing, {len(repeated)} repeated")
    if missing or repeated or unknown or None in chains:
        print(f"FAIL scan_trace_flops_once: {figure}")
        for flop in (missing + repeated)[:10]:
            print(f"[scan]   {'missing' if flop in missing else 'repeated'}: {flop}")
        failures += 1
    else:
        print(f"PASS scan_trace_flops_once: {figure}")

    # Write the lengths for the flush, bit 31 set on an inverting chain
    if options.lengths:
        with open(options.lengths, "w") as handle:
            for entry in chains:
                word = 0 if entry is None else len(entry[0]) | (int(entry[1]) << 31)
                handle.write(f"{word:08x}\n")
    if options.list:
        with open(options.list, "w") as handle:
            for chain, entry in enumerate(chains):
                for position, flop in enumerate(entry[0] if entry else []):
                    handle.write(f"{chain} {position} {flop}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
