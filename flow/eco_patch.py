#!/usr/bin/env python3
"""Functional patch for a routed layout from two synthesized netlists."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

# Cells whose outputs start a cone: registers, clock gates, latches, pads
# and macros. Everything else is combinational.
LEAF_PATTERN = re.compile(r"sg13g2_(s?dfr|dlh|dll|lgcp|slgcp|IOPad)|RM_IHPSG13_")
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO"}
MACRO_OUTPUTS = re.compile(r"^(A|B)_DOUT")
CLOCK_PINS = {"CLK", "GATE_N", "GATE"}
SCAN_PINS = {"SCD", "SCE"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")


def plain(name):
    return name.lstrip("\\").strip()


def new_name(prefix, name):
    return prefix + re.sub(r"[^\w.]", "_", plain(name))


def is_output(master, pin):
    if master.startswith("RM_IHPSG13_"):
        return bool(MACRO_OUTPUTS.match(pin))
    return pin in OUTPUT_PINS


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "inout", "wire"):
                continue
            name = name.strip()
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                net = net.strip()
                if not net:
                    continue
                # Split a concatenation into one pin a bit, most significant first
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                    pairs = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                else:
                    pairs = [(pin, net)]
                for bit_pin, bit_net in pairs:
                    connections[bit_pin] = bit_net
                    if is_output(master, pin):
                        self.driver[bit_net] = (name, bit_pin)
                    else:
                        self.loads[bit_net].append((name, bit_pin))
            self.cells[name] = (master, connections)
        print(f"eco_patch: {path}: {len(self.cells)} cells", flush=True)

    def is_leaf(self, name):
        return bool(LEAF_PATTERN.match(self.cells[name][0]))

    def inputs(self, name):
        master, connections = self.cells[name]
        return [(pin, net) for pin, net in sorted(connections.items()) if not is_output(master, pin)]


def read_functions(liberty_paths):
    """Output functions of the kit's cells, as Python expressions on integers."""
    functions = {}
    for path in liberty_paths:
        text = open(path).read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = chunk.split(")")[0].strip().strip('"')
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]*)"', chunk):
                expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                functions[(cell, pin)] = expression
    return functions


class Simulation:
    """Bit-parallel random simulation of the logic between leaves.

    Every leaf output takes the same random word in each netlist, keyed by
    its cell and pin, so two nets of the same function get the same value.
    """

    def __init__(self, netlist, functions, width, seed, held):
        self.held = held
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.values = {}

    def leaf_word(self, key):
        if key in self.held:
            return self.mask if self.held[key] else 0
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        word = 0
        while word.bit_length() < self.width:
            word = (word << 256) | int.from_bytes(digest, "big")
            digest = hashlib.sha256(digest).digest()
        return word & self.mask

    def value(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(net)
            if source is None:
                self.values[net] = self.leaf_word("open:" + plain(net))
                stack.pop()
                continue
            name, pin = source
            master = self.netlist.cells[name][0]
            if self.netlist.is_leaf(name):
                if pin == "Q_N":
                    self.values[net] = ~self.leaf_word(plain(name) + "/Q") & self.mask
                else:
                    self.values[net] = self.leaf_word(plain(name) + "/" + pin)
                stack.pop()
                continue
            pending = [input_net for _, input_net in self.netlist.inputs(name) if input_net not in self.values]
            if pending:
                stack.extend(pending)
                continue
            expression = self.functions.get((master, pin))
            if expression is None:
                sys.exit(f"eco_patch: no function for {master}/{pin}")
            scope = {input_pin: self.values[input_net] for input_pin, input_net in self.netlist.inputs(name)}
            if expression.strip() in ("0", "1"):
                result = self.mask if expression.strip() == "1" else 0
            else:
                result = eval(expression, {"__builtins__": {}}, scope)
            self.values[net] = result & self.mask
            stack.pop()
        return self.values[start]


def endpoints(netlist):
    """Every input of a leaf cell but its clock and scan pins: the points the cones feed."""
    points = {}
    for name, (master, connections) in netlist.cells.items():
        if not netlist.is_leaf(name):
            continue
        for pin, net in connections.items():
            if is_output(master, pin) or pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            points[(name, pin)] = net
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--liberty", action="append", required=True, help="cell library with the functions")
    parser.add_argument("--width", type=int, default=4096, help="random patterns in the simulation")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--hold", action="append", default=[],
                        help="CELL/PIN=VALUE: a leaf output held at a constant, as in the functional mode")
    parser.add_argument("--prefix", default="eco11_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--frozen", help="also write the sign-off [frozen] table that lists the removed cells")
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    layout = Netlist(args.layout)
    functions = read_functions(args.liberty)
    old_sim = Simulation(old, functions, args.width, args.seed, {})
    new_sim = Simulation(new, functions, args.width, args.seed, {})
    layout_sim = Simulation(layout, functions, args.width, args.seed, {})

    # Check that the layout computes what the released netlist does
    # The layout's scan chains replace the scan outputs, so the check holds
    # the functional mode.
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in args.hold}
    old_held = Simulation(old, functions, args.width, args.seed, held)
    layout_held = Simulation(layout, functions, args.width, args.seed, held)
    old_points = endpoints(old)
    layout_points = endpoints(layout)
    differ = [point for point, net in old_points.items()
              if point in layout_points and old_held.value(net) != layout_held.value(layout_points[point])]
    missing = [point for point in old_points if point not in layout_points]
    print(f"eco_patch: layout against the released netlist: {len(old_points) - len(missing)} endpoints compared, "
          f"{len(differ)} differ, {len(missing)} missing", flush=True)
    if differ or missing:
        for name, pin in (differ + missing)[:10]:
            print(f"eco_patch: layout endpoint {plain(name)}/{pin} differs or is missing")
        sys.exit("eco_patch: the layout is not the released netlist")

    # Find the endpoints whose function changed
    new_points = endpoints(new)
    added_cells = sorted(name for name in new.cells if new.is_leaf(name) and name not in old.cells)
    removed_cells = sorted(name for name in old.cells if old.is_leaf(name) and name not in new.cells)
    if removed_cells:
        sys.exit(f"eco_patch: the change removes leaf cells, which this script does not handle: {removed_cells[:5]}")
    changed = []
    for point, net in sorted(new_points.items()):
        if point[0] in added_cells:
            changed.append(point)
        elif point not in old_points:
            sys.exit(f"eco_patch: new input {plain(point[0])}/{point[1]} on a kept cell")
        elif new_sim.value(net) != old_sim.value(old_points[point]):
            changed.append(point)
    print(f"eco_patch: {len(changed)} endpoints changed of {len(new_points)}, {len(added_cells)} new leaf cells",
          flush=True)

    # Index the layout's nets by their function
    # A net of the new netlist whose random word equals a layout net's is
    # taken from the layout; the equivalence proof confirms every match.
    by_value = {}
    for net in layout.driver:
        name, _ = layout.driver[net]
        if layout.cells[name][0].startswith("sg13g2_IOPad") and net not in layout.loads:
            continue
        by_value.setdefault(layout_sim.value(net), net)

    # Walk each changed cone back to nets that the layout has
    net_map = {}
    new_gates = []

    def cone(new_net):
        stack = [new_net]
        while stack:
            net = stack.pop()
            if net in net_map:
                continue
            source = new.driver.get(net)
            if source is None:
                sys.exit(f"eco_patch: net {plain(net)} of the new netlist has no driver")
            name, pin = source
            if new.is_leaf(name):
                if name in added_cells:
                    net_map[net] = new_name(args.prefix, net)
                else:
                    net_map[net] = plain(layout.cells[name][1][pin])
                continue
            existing = by_value.get(new_sim.value(net))
            if existing is not None:
                net_map[net] = plain(existing)
                continue
            net_map[net] = new_name(args.prefix, net)
            new_gates.append(name)
            for _, input_net in new.inputs(name):
                stack.append(input_net)

    for name, pin in changed:
        if name in added_cells and pin == "RESET_B":
            continue
        cone(new.cells[name][1][pin])

    # Sweep the layout's gates that nothing reads after the rewiring
    rewired = {(name, pin) for name, pin in changed if name in layout.cells}
    loads = {net: [load for load in layout.loads[net] if load not in rewired] for net in layout.loads}
    removed = set()
    queue = [layout.cells[name][1][pin] for name, pin in rewired]
    # The patch reads some released nets, which must stay
    read_by_patch = set(net_map.values())
    while queue:
        net = queue.pop()
        if loads.get(net) or plain(net) in read_by_patch:
            continue
        source = layout.driver.get(net)
        if source is None or layout.is_leaf(source[0]) or source[0] in removed:
            continue
        name = source[0]
        master, connections = layout.cells[name]
        outputs = [output for pin, output in connections.items() if is_output(master, pin)]
        if any(loads.get(output) or plain(output) in read_by_patch for output in outputs):
            continue
        removed.add(name)
        for pin, input_net in layout.inputs(name):
            loads[input_net] = [load for load in loads.get(input_net, []) if load[0] != name]
            queue.append(input_net)

    # Write the patch
    gates = list(dict.fromkeys(new_gates))
    lines = ["# Generated by flow/eco_patch.py from the released and changed netlists; do not edit",
             f"# {len(changed)} changed endpoints, {len(gates)} new gates, {len(added_cells)} new registers, "
             f"{len(removed)} released cells removed"]
    for name in gates:
        master, connections = new.cells[name]
        lines.append(f"cell {new_name(args.prefix, name)} {master}")
        for pin, net in sorted(connections.items()):
            lines.append(f"pin {new_name(args.prefix, name)} {pin} {net_map[net]}")
    for name in added_cells:
        master, connections = new.cells[name]
        sibling = None
        for other in sorted(new.cells):
            other_master, other_connections = new.cells[other]
            if other in added_cells or "dfr" not in other_master:
                continue
            if other_connections.get("CLK") == connections.get("CLK") and \
                    other_connections.get("RESET_B") == connections.get("RESET_B") and \
                    plain(other).rsplit(".", 1)[0] == plain(name).rsplit(".", 1)[0]:
                sibling = other
                break
        if sibling is None:
            sys.exit(f"eco_patch: no register of the same unit shares the clock and reset of {plain(name)}")
        lines.append(f"register {plain(name)} {master} {plain(sibling)}")
        for pin, net in sorted(connections.items()):
            if is_output(master, pin) and new.loads.get(net):
                lines.append(f"pin {plain(name)} {pin} {new_name(args.prefix, net)}")
    for name, pin in changed:
        if name in added_cells and pin == "RESET_B":
            continue
        lines.append(f"rewire {plain(name)} {pin} {net_map[new.cells[name][1][pin]]}")
    for name in sorted(removed):
        lines.append(f"remove {plain(name)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.frozen:
        names = ",\n  ".join(f'"{plain(name)}"' for name in sorted(removed))
        with open(args.frozen, "w") as handle:
            handle.write(f"""# Generated by flow/eco_patch.py from the functional patch; do not edit
# Release 1.1 keeps release 1.0's ports, pin shapes, outline and every
# placed cell but the ECO's. The ECO removes the {len(removed)} gates and buffers
# of the changed cones that nothing reads any more.
[frozen]
start = "$release_layout_dir/final.def"
keep = ["ports", "pins", "outline", "placement"]
reason = "Functional ECO: the gates and buffers listed here drove only the changed registers and pad enables of release 1.1 and were removed with their cones"
except = [
  {names}
]
""")
    for name, pin in changed:
        print(f"eco_patch: changed {plain(name)}/{pin}")
    print(f"eco_patch: wrote {args.out}: {len(gates)} new gates, {len(added_cells)} new registers, "
          f"{len(changed)} rewired inputs, {len(removed)} cells removed")


if __name__ == "__main__":
    main()
