#!/usr/bin/env python3
"""Functional ECO plan from two netlists.

Compares the next-state logic of the patched modules' registers in the routed netlist with the
patched synthesis, register by register, and writes what the ECO script must add, reconnect and
remove: the new netlist's fan-in cone of every changed or new register, and the old gates that
nothing reads once those registers take their new cones.
"""

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"eco_patch_plan: ERROR {message}")
    sys.exit(1)


# Liberty: pin directions, functions and sequential cells
def read_liberty(path):
    cells = {}
    name = None
    pin = None
    depth = 0
    cell_depth = None
    pin_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match:
                name = match.group(1)
                cells[name] = {"inputs": [], "outputs": [], "function": {}, "sequential": False}
                cell_depth = depth
            elif name and re.match(r'(ff|latch)\s*\(', text):
                cells[name]["sequential"] = True
            elif name:
                match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match and pin:
                    kind = "outputs" if match.group(1) == "output" else "inputs"
                    if pin not in cells[name][kind]:
                        cells[name][kind].append(pin)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and pin and pin not in cells[name]["function"]:
                    cells[name]["function"][pin] = match.group(1).replace(" ", "")
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if name is not None and depth <= cell_depth:
                name = None
    if not cells:
        fail(f"no cells read from {path}")
    return cells


# Structural Verilog as written by Yosys and OpenROAD: single-bit connections of library cells
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path, library):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    netlist = {"cells": {}, "inputs": set(), "outputs": set(), "alias": {}}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("wire", "reg"):
            continue
        if keyword in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement)
            names = [clean(item) for item in match.group(5).split(",")]
            for base in names:
                if match.group(2):
                    high = int(match.group(3))
                    low = int(match.group(4))
                    bits = [f"{base}[{index}]" for index in range(min(low, high), max(low, high) + 1)]
                else:
                    bits = [base]
                netlist[keyword + "s"].update(bits)
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(\S+(?: )?)\s*=\s*(\S+(?: )?)$", statement)
            if not match:
                fail(f"unread assign in {path}: {statement}")
            netlist["alias"][clean(match.group(1))] = clean(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match:
            fail(f"unread statement in {path}: {statement[:120]}")
        master = match.group(1)
        name = clean(match.group(2))
        pins = {}
        if master in library:
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]*)\s*\)", match.group(3)):
                if net:
                    pins[pin] = clean(net)
        netlist["cells"][name] = {"master": master, "pins": pins}
    return netlist


# Driver of every net: (cell, pin), ("port", bit) or ("const", value)
def drivers(netlist, library):
    driven = {}
    for name, cell in netlist["cells"].items():
        info = library.get(cell["master"])
        if not info:
            continue
        for pin in info["outputs"]:
            if pin in cell["pins"]:
                driven[cell["pins"][pin]] = (name, pin)
    for bit in netlist["inputs"]:
        driven[bit] = ("port", bit)
    for target, source in netlist["alias"].items():
        if re.fullmatch(r"1'[hb][01]", source):
            driven[target] = ("const", source[-1])
    return driven


def base_name(name):
    return name.split("$")[0]


def strength(master):
    return re.sub(r"_\d+$", "", master)


class Cones:
    """Canonical next-state logic: buffers and delay cells are looked through, inverter pairs
    cancel, and drive strengths are ignored, so that sizing and repair in the routed netlist do
    not count as a change."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driven = drivers(netlist, library)
        self.memo = {}

    def kind(self, master):
        info = self.library[master]
        functions = list(info["function"].values())
        if info["sequential"]:
            return "register"
        if len(info["inputs"]) == 1 and functions == [info["inputs"][0]]:
            return "buffer"
        if len(info["inputs"]) == 1 and functions == ["!" + info["inputs"][0]]:
            return "inverter"
        if not info["inputs"] and functions in (["1"], ["0"]):
            return "tie"
        return "gate"

    def source(self, net):
        """Driver of a net, looking through buffers and inverter pairs."""
        inverted = False
        while True:
            net = self.netlist["alias"].get(net, net)
            driver = self.driven.get(net)
            if driver is None or driver[0] in ("port", "const"):
                return driver, net, inverted
            cell = self.netlist["cells"][driver[0]]
            kind = self.kind(cell["master"])
            if kind == "buffer":
                net = cell["pins"][self.library[cell["master"]]["inputs"][0]]
                continue
            if kind == "inverter":
                inner = self.source(cell["pins"]["A"])
                if inner[2]:
                    return inner[0], inner[1], inverted
                return driver, net, inverted
            return driver, net, inverted

    def canon(self, net):
        driver, net, inverted = self.source(net)
        key = (net, inverted)
        if key in self.memo:
            return self.memo[key]
        if driver is None:
            value = ("undriven", net)
        elif driver[0] == "port":
            value = ("port", driver[1])
        elif driver[0] == "const":
            value = ("const", driver[1])
        else:
            cell = self.netlist["cells"][driver[0]]
            kind = self.kind(cell["master"])
            if kind == "register":
                value = ("register", base_name(driver[0]), driver[1])
            elif kind == "tie":
                value = ("const", "1" if "hi" in cell["master"] else "0")
            else:
                inputs = self.library[cell["master"]]["inputs"]
                value = (strength(cell["master"]), driver[1]) + tuple(
                    (pin, self.canon(cell["pins"][pin])) for pin in inputs)
        value = hash(value)
        if inverted:
            value = hash(("not", value))
        self.memo[key] = value
        return value

    def cone(self, net):
        """Cells of the fan-in cone of a net, up to registers, ports and constants."""
        cells = []
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            net = self.netlist["alias"].get(net, net)
            driver = self.driven.get(net)
            if driver is None or driver[0] in ("port", "const") or driver[0] in seen:
                continue
            cell = self.netlist["cells"][driver[0]]
            if self.kind(cell["master"]) == "register":
                continue
            seen.add(driver[0])
            cells.append(driver[0])
            for pin in self.library[cell["master"]]["inputs"]:
                stack.append(cell["pins"][pin])
        return cells


def registers(netlist, cones, prefixes):
    found = {}
    for name, cell in netlist["cells"].items():
        if cell["master"] in cones.library and cones.kind(cell["master"]) == "register":
            if any(base_name(name).startswith(prefix) for prefix in prefixes):
                found[base_name(name)] = name
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed start database")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--scope", action="append", required=True,
                        help="register name prefix of a patched module, or a new register's name")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--except-toml", help="sign-off configuration whose [frozen] list of removed cells is rewritten")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    print(f"eco_patch_plan: {len(library)} library cells")
    old = read_netlist(args.old, library)
    new = read_netlist(args.new, library)
    print(f"eco_patch_plan: {len(old['cells'])} cells in the routed netlist, {len(new['cells'])} in the patched synthesis")
    old_cones = Cones(old, library)
    new_cones = Cones(new, library)

    # Compare every register of the patched scope by its next state, reset and enable pins
    old_registers = registers(old, old_cones, args.scope)
    every_old_register = registers(old, old_cones, [""])
    new_registers = registers(new, new_cones, args.scope)
    removed_registers = sorted(set(old_registers) - set(new_registers))
    if removed_registers:
        fail(f"registers gone from the patched synthesis: {removed_registers}")
    added = sorted(set(new_registers) - set(old_registers))
    changed = []
    kept = []
    for base in sorted(set(new_registers) & set(old_registers)):
        old_cell = old["cells"][old_registers[base]]
        new_cell = new["cells"][new_registers[base]]
        same = True
        for pin in ("D", "RESET_B", "SET_B"):
            if (pin in old_cell["pins"]) != (pin in new_cell["pins"]):
                same = False
            elif pin in new_cell["pins"]:
                if old_cones.canon(old_cell["pins"][pin]) != new_cones.canon(new_cell["pins"][pin]):
                    same = False
        (kept if same else changed).append(base)
    print(f"eco_patch_plan: {len(kept)} registers unchanged, {len(changed)} changed, {len(added)} new")
    for base in changed:
        print(f"  changed {base}")
    for base in added:
        print(f"  new {base}")

    # New cones of the changed and new registers' D pins
    new_cells = []
    seen = set()
    for base in changed + added:
        for name in new_cones.cone(new["cells"][new_registers[base]]["pins"]["D"]):
            if name not in seen:
                seen.add(name)
                new_cells.append(name)

    # Name every net that the new cells use: made inside the patch, or found in the database
    def reference(net):
        net = new["alias"].get(net, net)
        driver = new_cones.driven.get(net)
        if driver is None:
            fail(f"net {net} of the patched synthesis has no driver")
        if driver[0] == "port":
            return f"port {driver[1]}"
        if driver[0] == "const":
            return f"tie {driver[1]}"
        cell = new["cells"][driver[0]]
        kind = new_cones.kind(cell["master"])
        if kind == "register":
            base = base_name(driver[0])
            if base not in every_old_register and base not in new_registers:
                fail(f"net {net} comes from register {base}, which is neither kept nor added")
            return f"register {base} {driver[1]}"
        if kind == "tie":
            return f"tie {'1' if 'hi' in cell['master'] else '0'}"
        if driver[0] not in seen:
            fail(f"net {net} comes from {driver[0]}, outside the cones")
        return f"net {net}"

    lines = []
    for name in new_cells:
        cell = new["cells"][name]
        if new_cones.kind(cell["master"]) == "tie":
            continue
        connections = []
        for pin in library[cell["master"]]["inputs"]:
            connections.append(f"{{{pin} {{{reference(cell['pins'][pin])}}}}}")
        for pin in library[cell["master"]]["outputs"]:
            if pin in cell["pins"]:
                connections.append(f"{{{pin} {{net {new['alias'].get(cell['pins'][pin], cell['pins'][pin])}}}}}")
        lines.append(f"cell {{{name}}} {cell['master']} {{{' '.join(connections)}}}")
    for base in added:
        cell = new["cells"][new_registers[base]]
        connections = [f"{{D {{{reference(cell['pins']['D'])}}}}}"]
        reset_source = ""
        for pin in ("RESET_B", "SET_B"):
            if pin in cell["pins"]:
                target = new_cones.canon(cell["pins"][pin])
                for other in kept + changed + sorted(every_old_register):
                    old_cell = old["cells"][every_old_register[other]]
                    if pin in old_cell["pins"] and old_cones.canon(old_cell["pins"][pin]) == target:
                        reset_source = other
                        break
                if not reset_source:
                    fail(f"no register of the routed netlist shares the {pin} of {base}")
        lines.append(f"flop {{{new_registers[base]}}} {cell['master']} {{{' '.join(connections)}}} {{{reset_source}}}")
    for base in changed:
        cell = new["cells"][new_registers[base]]
        lines.append(f"drive {{{base}}} {{{reference(cell['pins']['D'])}}}")
    ties = sum(1 for name in new_cells if new_cones.kind(new["cells"][name]["master"]) == "tie")

    # Old gates that nothing reads once the changed registers take their new cones
    # Antenna diodes and other cells without an output are not loads, and go with their net's driver
    loads = defaultdict(int)
    diodes = defaultdict(list)
    for name, cell in old["cells"].items():
        info = library.get(cell["master"])
        if not info:
            continue
        if not info["outputs"]:
            for pin in info["inputs"]:
                if pin in cell["pins"]:
                    diodes[cell["pins"][pin]].append(name)
            continue
        for pin in info["inputs"]:
            if pin in cell["pins"]:
                loads[cell["pins"][pin]] += 1
    for bit in old["outputs"]:
        loads[old["alias"].get(bit, bit)] += 1
    for target, source in old["alias"].items():
        loads[source] += 1
    for base in changed:
        loads[old["cells"][old_registers[base]]["pins"]["D"]] -= 1

    # The new gates read a port behind its input buffer and hold delays, as the old ones did
    readers = defaultdict(list)
    for name, cell in old["cells"].items():
        info = library.get(cell["master"])
        if info and info["outputs"]:
            for pin in info["inputs"]:
                if pin in cell["pins"]:
                    readers[cell["pins"][pin]].append(name)
    for port in set(re.findall(r"\{port ([^}\s]+)\}", "\n".join(lines))):
        net = port
        while len(readers[net]) == 1 and old_cones.kind(old["cells"][readers[net][0]]["master"]) == "buffer":
            cell = old["cells"][readers[net][0]]
            net = cell["pins"][library[cell["master"]]["outputs"][0]]
        loads[net] += 1
    dead = []
    queue = [old["cells"][old_registers[base]]["pins"]["D"] for base in changed]
    while queue:
        net = queue.pop()
        if loads[net] > 0:
            continue
        driver = old_cones.driven.get(net)
        if driver is None or driver[0] in ("port", "const") or driver[0] in dead:
            continue
        cell = old["cells"][driver[0]]
        kind = old_cones.kind(cell["master"])
        if kind == "register":
            continue
        outputs = [cell["pins"][pin] for pin in library[cell["master"]]["outputs"] if pin in cell["pins"]]
        if any(loads[output] > 0 for output in outputs):
            continue
        dead.append(driver[0])
        for pin in library[cell["master"]]["inputs"]:
            if pin in cell["pins"]:
                loads[cell["pins"][pin]] -= 1
                queue.append(cell["pins"][pin])
    dead_diodes = []
    for name in dead:
        cell = old["cells"][name]
        for pin in library[cell["master"]]["outputs"]:
            dead_diodes.extend(diodes.get(cell["pins"].get(pin), []))
    for name in sorted(dead) + sorted(dead_diodes):
        lines.append(f"remove {{{name}}}")

    with open(args.plan, "w") as handle:
        handle.write("# ECO plan written by scripts/eco_patch_plan.py\n")
        handle.write("\n".join(lines) + "\n")
    # Nets: made by the patch, and old ones that gain or lose a pin
    text = "\n".join(lines)
    new_nets = set(re.findall(r"\{net ([^}\s]+)\}", text))
    old_read = set(re.findall(r"\{(?:register [^}]+|port [^}\s]+)\}", text))
    lost = set()
    for name in dead:
        cell = old["cells"][name]
        for pin in library[cell["master"]]["inputs"]:
            if pin in cell["pins"] and loads[cell["pins"][pin]] > 0:
                lost.add(cell["pins"][pin])

    # Buffers that the fanout limit of 8 asks for on the new nets, from their loads in the synthesis
    fanout = defaultdict(int)
    for name in new_cells:
        cell = new["cells"][name]
        for pin in library[cell["master"]]["inputs"]:
            fanout[cell["pins"][pin]] += 1
    for base in changed + added:
        fanout[new["cells"][new_registers[base]]["pins"]["D"]] += 1
    fanout_buffers = sum((count - 1) // 8 for count in fanout.values() if count > 8)
    old_delays = sum(1 for name in dead if old["cells"][name]["master"].startswith("sg13g2_dlygate"))

    gates = len(new_cells) - ties
    figures = {
        "registers_changed": len(changed),
        "registers_added": len(added),
        "cone_cells": gates,
        "constants": ties,
        "gates_removed": len(dead),
        "hold_delays_removed": old_delays,
        "fanout_buffers": fanout_buffers,
        "nets_new": len(new_nets),
        "old_nets_read": len(old_read),
        "old_nets_losing_loads": len(lost),
        "diodes_removed": len(dead_diodes),
    }
    with open(args.figures, "w") as handle:
        for key, value in figures.items():
            handle.write(f"{key} {value}\n")
    for key, value in figures.items():
        print(f"eco_patch_plan: {key} {value}")
    if args.except_toml:
        write_except(args.except_toml, sorted(dead) + sorted(dead_diodes))


# The removed cells between the marker lines of the configuration's [frozen] except list
BEGIN = "  # removed cells, written by make coef-crc-except: begin"
END = "  # removed cells: end"


def write_except(path, names):
    lines = open(path).read().split("\n")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1 or lines.index(BEGIN) > lines.index(END):
        fail(f"{path} has no single pair of marker lines round the removed cells")
    body = []
    for start in range(0, len(names), 6):
        body.append("  " + " ".join(f'"{name}",' for name in names[start:start + 6]))
    lines = lines[:lines.index(BEGIN) + 1] + body + lines[lines.index(END):]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"eco_patch_plan: {len(names)} removed cells listed in {path}")


if __name__ == "__main__":
    main()
