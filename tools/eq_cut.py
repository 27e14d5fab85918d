#!/usr/bin/env python3
# Chip netlist cut into core and pad ring

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\+\+|\S", re.S)
SUPPLY_PADS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")
OUTPUT_PINS = ("X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp|sighold)|RM_IHPSG13")
BUFFER = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d+_1)$")
CORE_PREFIX = "\\u_core."


def fail(message):
    print(f"eq cut: FAIL: {message}")
    sys.exit(1)


def tokens(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]


def split_commas(items):
    groups = [[]]
    depth = 0
    for item in items:
        if item in "({":
            depth += 1
        elif item in ")}":
            depth -= 1
        if item == "," and depth == 0:
            groups.append([])
        else:
            groups[-1].append(item)
    return groups


def closing(token_list, start):
    # Return the index of the bracket that closes the one at start
    depth = 0
    for index in range(start, len(token_list)):
        if token_list[index] == "(":
            depth += 1
        elif token_list[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced brackets")


def net_name(items):
    # Join an identifier with its bit select, such as sram_dq [ 3 ]
    if len(items) == 1:
        return items[0]
    if len(items) == 4 and items[1] == "[" and items[3] == "]":
        return f"{items[0]}[{items[2]}]"
    fail(f"cannot read the net {' '.join(items)}")


def connection_nets(items):
    # Return the nets of a pin, most significant first
    if not items:
        return []
    if items[0] == "{":
        if items[-1] != "}":
            fail(f"unclosed concatenation {' '.join(items)}")
        return [net_name(group) for group in split_commas(items[1:-1])]
    return [net_name(items)]


def is_output(cell, pin):
    return pin in OUTPUT_PINS or (cell.startswith("RM_IHPSG13") and pin.endswith("_DOUT"))


# Read the chip netlist

def read_netlist(path, top="chepstow"):
    token_list = tokens(open(path).read())
    ports = []
    instances = []
    statement = []
    for token in token_list:
        if token == "endmodule":
            break
        if token != ";":
            statement.append(token)
            continue
        keyword = statement[0]
        if keyword == "module":
            if statement[1] != top:
                fail(f"top module of {path} is {statement[1]}, not {top}")
        elif keyword in ("input", "output", "inout"):
            width = None
            rest = statement[1:]
            if rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [item for item in rest if item != ","]:
                ports.append((keyword, name, width))
        elif keyword == "assign":
            fail("the netlist holds an assign, which the cut does not read")
        elif keyword != "wire":
            cell, name = statement[0], statement[1]
            if statement[2] != "(" or statement[-1] != ")":
                fail(f"cannot read the instance {name}")
            pins = {}
            for group in split_commas(statement[3:-1]):
                if not group:
                    continue
                if group[0] != "." or group[2] != "(" or group[-1] != ")":
                    fail(f"cannot read a pin of {name}: {' '.join(group)}")
                pins[group[1]] = connection_nets(group[3:-1])
            instances.append((cell, name, pins))
        statement = []
    return ports, instances


# Read the RTL top for its own cells and the core connections

def read_rtl_top(path):
    token_list = tokens(open(path).read())
    widths = {}
    core = None
    cells = {}
    index = 0
    loops = []
    while index < len(token_list):
        token = token_list[index]

        # Note the declared signals
        if token == "logic" and token_list[index - 1] == ";":
            words = token_list[index + 1:token_list.index(";", index)]
            high, low = 0, 0
            if words and words[0] == "[":
                high, low = int(words[1]), int(words[3])
                words = words[5:]
            for name in [item for item in words if item != ","]:
                widths[name] = (high, low)

        # Open a generate loop such as for (genvar bit = 0; bit < 16; bit++) begin : label
        if token == "for" and token_list[index + 2] == "genvar":
            variable, first, last = token_list[index + 3], int(token_list[index + 5]), int(token_list[index + 9])
            end = closing(token_list, index + 1)
            if token_list[end + 1:end + 3] != ["begin", ":"] or token_list[index + 8] != "<":
                fail(f"RTL top: cannot read the loop over {variable}")
            loops.append((variable, range(first, last), token_list[end + 3]))
            index = end + 4
            continue
        if token == "end" and loops:
            loops.pop()

        # Read the core and every kit cell
        if token == "chepstow_core" and token_list[index + 1] == "#":
            start = token_list.index("u_core", index)
            core = instance_pins(token_list, start + 1, {})
        if token.startswith("sg13g2_") and re.match(r"[A-Za-z_]\w*$", token_list[index + 1]) \
                and token_list[index + 2] == "(":
            name = token_list[index + 1]
            if loops:
                variable, values, label = loops[-1]
                for value in values:
                    cells[f"\\{label}[{value}].{name}"] = (token, instance_pins(token_list, index + 2, {variable: value}))
            else:
                cells[name] = (token, instance_pins(token_list, index + 2, {}))
        index += 1
    if core is None:
        fail(f"no instance u_core of chepstow_core in {path}")
    return widths, core, cells


def instance_pins(token_list, start, values):
    end = closing(token_list, start)
    pins = {}
    for group in split_commas(token_list[start + 1:end]):
        if group:
            pins[group[1]] = [str(values.get(item, item)) for item in group[3:-1]]
    return pins


def signal_bits(items, widths):
    # Expand an RTL connection into signal bits, most significant first
    if not items:
        return []
    if items[0] == "{":
        bits = []
        for group in split_commas(items[1:-1]):
            bits.extend(signal_bits(group, widths))
        return bits
    name = items[0]
    if name not in widths:
        fail(f"RTL top: unknown signal {name}")
    high, low = widths[name]
    if len(items) == 1:
        return [(name, bit) for bit in range(high, low - 1, -1)]
    if len(items) == 4:
        return [(name, int(items[2]))]
    if len(items) == 6:
        return [(name, bit) for bit in range(int(items[2]), int(items[4]) - 1, -1)]
    fail(f"RTL top: cannot read {' '.join(items)}")


def read_core_ports(path):
    # Return (name, direction, high bit) in declaration order
    text = open(path).read()
    header = text[text.index("module chepstow_core"):]
    header = header[header.index(") (") + 3:header.index(");")]
    core_ports = []
    for line in header.splitlines():
        match = re.match(r"\s*(input|output)\s+logic\s+(?:\[(\d+):0\]\s+)?(\w+)", line)
        if match:
            core_ports.append((match.group(3), match.group(1), int(match.group(2) or 0)))
    if not core_ports:
        fail(f"no ports read from {path}")
    return core_ports


# Change the netlist on request

def swap(instances, cell_swaps, net_swaps):
    cells = dict(item.split("=", 1) for item in cell_swaps)
    nets = {}
    for item in net_swaps:
        first, second = item.split(",", 1)
        nets[first] = second
        nets[second] = first
        print(f"eq cut: nets {first} and {second} exchanged")
    changed = []
    for cell, name, pins in instances:
        if name in cells:
            print(f"eq cut: {name} changed from {cell} to {cells[name]}")
            cell = cells.pop(name)
        pins = {pin: [nets.get(net, net) for net in pin_nets] for pin, pin_nets in pins.items()}
        changed.append((cell, name, pins))
    if cells:
        fail(f"no instance {', '.join(cells)} to change")
    return changed


# Find the core outputs in the core's own synthesis

def core_anchors(path):
    # Return, for each output bit, the named cell behind its buffers and inverters
    ports, instances = read_netlist(path, "chepstow_core")
    driver = {}
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            if is_output(cell, pin):
                for net in nets:
                    driver[net] = (cell, name, pin)
    anchors = {}
    for direction, port, width in ports:
        if direction != "output":
            continue
        bits = [port] if not width else [f"{port}[{bit}]" for bit in range(width[1], width[0] + 1)]
        for bit in bits:
            net = bit
            inverted = False
            while net in driver and BUFFER.match(driver[net][0]):
                inverted ^= driver[net][0].startswith("sg13g2_inv_")
                net = by_pin(instances, driver[net][1], "A")
            if net in driver and not driver[net][1].startswith("_"):
                anchors[bit] = (driver[net][1], driver[net][2], inverted)
    return anchors


def by_pin(instances, name, pin):
    for _, other, pins in instances:
        if other == name:
            return pins[pin][0]
    fail(f"no instance {name}")


# Cut the netlist

def cut(ports, instances, rtl_path, core_ports, anchors, removed):
    widths, core_connections, rtl_cells = read_rtl_top(rtl_path)
    by_name = {name: (cell, pins) for cell, name, pins in instances}
    for name in rtl_cells:
        if name not in by_name:
            fail(f"cell {name} of the RTL top is not in the netlist")
    top_cells = {name for name, (cell, _) in rtl_cells.items() if cell not in SUPPLY_PADS}

    # Find the driver and the loads of every net
    driver = {}
    loads = {}
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            for net in nets:
                if is_output(cell, pin):
                    driver[net] = name
                else:
                    loads.setdefault(net, []).append(name)

    def buffer_input(name):
        cell, pins = by_name[name]
        return pins["A"][0] if BUFFER.match(cell) else None

    def inputs(name):
        cell, pins = by_name[name]
        return [net for pin, nets in pins.items() if not is_output(cell, pin) and pin != "pad" for net in nets]

    # Take a core output from behind its buffers and inverter pairs
    def root(net):
        found = net
        inverted = False
        while driver.get(net) and buffer_input(driver[net]):
            inverted ^= by_name[driver[net]][0].startswith("sg13g2_inv_")
            net = buffer_input(driver[net])
            if not inverted:
                found = net
        return found

    # Map each RTL signal bit to the pins of the top's cells on it
    top_pins = {}
    for name, (cell, connections) in rtl_cells.items():
        for pin, items in connections.items():
            if pin != "pad":
                for bit in signal_bits(items, widths):
                    top_pins.setdefault(bit, []).append((name, pin))

    # Bind every core port bit to a net
    # An output is found at the register or kept cell that drives it in the
    # core's own synthesis, which may hold its complement, and otherwise at
    # the pins of the top's cells that read it.
    bindings = []
    for port, direction, high in core_ports:
        if port in removed:
            continue
        items = core_connections.get(port)
        if items is None:
            fail(f"core port {port} is not connected in the RTL top")
        bits = signal_bits(items, widths)
        if bits and len(bits) != high + 1:
            fail(f"core port {port} has {high + 1} bits but its connection has {len(bits)}")
        for index in range(high, -1, -1):
            bit = bits[high - index] if bits else None
            label = f"{port}[{index}]" if high else port
            nets = set()
            inverted = False
            anchor = anchors.get(label)
            if direction == "output" and anchor and CORE_PREFIX + anchor[0].lstrip("\\") in by_name:
                nets.add(by_name[CORE_PREFIX + anchor[0].lstrip("\\")][1][anchor[1]][0])
                inverted = anchor[2]
            for name, pin in [] if nets else top_pins.get(bit, []):
                cell, pins = by_name[name]
                if pin not in pins:
                    fail(f"pin {pin} of {name} is open in the netlist")
                if direction == "input" and is_output(cell, pin):
                    nets.add(pins[pin][0])
                if direction == "output" and not is_output(cell, pin):
                    nets.add(root(pins[pin][0]))
            if len(nets) != 1:
                fail(f"core {direction} {label} is found at {len(nets)} nets of the netlist: {sorted(nets)}")
            bindings.append((port, direction, high, index, nets.pop(), inverted))

    # Gather the logic between the core outputs and the top's cells
    chip_inputs = {name for direction, name, width in ports if direction == "input" and not width}
    chip_inputs.update(f"{name}[{bit}]" for direction, name, width in ports
                       if direction == "input" and width for bit in range(width[1], width[0] + 1))
    core_outputs = {binding[4] for binding in bindings if binding[1] == "output"}
    walked = set()
    pending = [net for name in top_cells for net in inputs(name)]
    while pending:
        net = pending.pop()
        source = driver.get(net)
        if net in core_outputs or net in chip_inputs or source in top_cells or source in walked or "'" in net:
            continue
        if source is None or SEQUENTIAL.match(by_name[source][0]):
            fail(f"the top's cells read {net}, which is driven by {source or 'nothing'} and is no core output")
        walked.add(source)
        pending.extend(inputs(source))

    # Leave in the core the cells that also feed it
    # Such a cell stands in both units, which changes no net's value.
    ring_cells = set(walked)
    changed = True
    while changed:
        changed = False
        for name in sorted(ring_cells):
            cell, pins = by_name[name]
            outputs = [net for pin, nets in pins.items() if is_output(cell, pin) for net in nets]
            if any(load not in top_cells and load not in ring_cells for net in outputs for load in loads.get(net, [])):
                ring_cells.discard(name)
                changed = True
    shared = walked - ring_cells
    return ring_cells, shared, top_cells, bindings


def rename(net):
    return "\\" + net[len(CORE_PREFIX):] if net.startswith(CORE_PREFIX) else net


def escaped(net):
    # Escaped names end at a space
    return net + " " if net.startswith("\\") else net


def write_instance(out, cell, name, pins, net_map, strip):
    texts = []
    for pin, nets in pins.items():
        mapped = [escaped(net_map.get(net, rename(net) if strip else net)) for net in nets]
        texts.append(f".{pin}({mapped[0]})" if len(mapped) == 1 else f".{pin}({{{', '.join(mapped)}}})")
    connections = ",\n    ".join(texts)
    out.write(f" {cell} {escaped(rename(name) if strip else name)} ({connections});\n")


def bit_name(port, high, index):
    return f"{port}[{index}]" if high else port


def write_core(path, instances, cells, bindings, core_ports):
    # Name each bound net after its port, and add a cell where a port holds a
    # complement or shares its net with another port
    net_map = {}
    added = []
    bound = set()
    for port, direction, high, index, net, inverted in bindings:
        target = bit_name(port, high, index)
        bound.add(port)
        if direction == "input":
            # A second input on one net is left open (scan_in on the symbol pads).
            net_map.setdefault(net, target)
        elif not inverted and net not in net_map:
            net_map[net] = target
        else:
            added.append(("sg13g2_inv_1" if inverted else "sg13g2_buf_1", net, target))
    kept = [(port, direction, high) for port, direction, high in core_ports
            if direction == "input" or port in bound]
    with open(path, "w") as out:
        out.write(f"module chepstow_core ({', '.join(port for port, _, _ in kept)});\n")
        for port, direction, high in kept:
            out.write(f" {direction} {f'[{high}:0] ' if high else ''}{port};\n")
        chosen = [(cell, name, pins) for cell, name, pins in instances if name in cells]
        wires = {net for _, _, pins in chosen for nets in pins.values() for net in nets}
        for net in sorted(net for net in wires if net not in net_map and "'" not in net):
            out.write(f" wire {escaped(rename(net))};\n")
        for cell, name, pins in chosen:
            write_instance(out, cell, name, pins, net_map, True)
        for number, (cell, net, target) in enumerate(added):
            output = "Y" if cell.startswith("sg13g2_inv_") else "X"
            source = escaped(net_map.get(net, rename(net)))
            out.write(f" {cell} eq_cut_port_{number} (.A({source}), .{output}({target}));\n")
        out.write("endmodule\n")
    return len(added)


def write_ring(path, ports, instances, cells, bindings, core_ports):
    with open(path, "w") as out:
        out.write(f"module chepstow ({', '.join(name for _, name, _ in ports)});\n")
        port_bits = set()
        for direction, name, width in ports:
            direction = "output" if direction == "inout" else direction
            out.write(f" {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};\n")
            if width:
                port_bits.update(f"{name}[{bit}]" for bit in range(width[1], width[0] + 1))
            else:
                port_bits.add(name)

        # Give a complemented core output its own net and an inverter back
        # A core output whose net another port already holds gets a net of
        # its own that nothing reads, as the core unit gives it a buffer.
        box_pins = {}
        added = []
        taken = {binding[4] for binding in bindings if binding[1] == "input"}
        for port, direction, high, index, net, inverted in bindings:
            pin_net = net
            if direction == "output" and (inverted or net in taken):
                pin_net = f"eq_cut_{port}_{index}"
                if inverted:
                    added.append((pin_net, net))
            taken.add(net)
            box_pins.setdefault(port, [None] * (high + 1))[high - index] = pin_net

        chosen = [(cell, name, pins) for cell, name, pins in instances if name in cells]
        wires = {net for _, _, pins in chosen for nets in pins.values() for net in nets}
        wires.update(net for nets in box_pins.values() for net in nets if net)
        wires.update(net for _, net in added)
        for net in sorted(net for net in wires - port_bits if "'" not in net):
            out.write(f" wire {escaped(net)};\n")
        for cell, name, pins in chosen:
            write_instance(out, cell, name, pins, {}, False)
        for number, (pin_net, net) in enumerate(added):
            out.write(f" sg13g2_inv_1 eq_cut_back_{number} (.A({pin_net}), .Y({escaped(net)}));\n")

        # Wire the core as a box
        connections = []
        for port, _, _ in core_ports:
            nets = box_pins.get(port)
            if nets is None or None in nets:
                connections.append(f".{port}()")
            else:
                connections.append(f".{port}({{{', '.join(escaped(net) for net in nets)}}})")
        out.write(f" chepstow_core u_core ({', '.join(connections)});\n")
        out.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--core-netlist", required=True, help="the core's own synthesis")
    parser.add_argument("--rtl-top", default="rtl/chepstow.sv")
    parser.add_argument("--rtl-core", default="rtl/chepstow_core.sv")
    parser.add_argument("--remove-port", action="append", default=[], help="a core output that the chip leaves open")
    parser.add_argument("--core", required=True)
    parser.add_argument("--ring", required=True)
    parser.add_argument("--swap-cell", action="append", default=[], metavar="INSTANCE=CELL",
                        help="give an instance another cell, to see the proof fail")
    parser.add_argument("--swap-nets", action="append", default=[], metavar="NET,NET",
                        help="exchange two nets on every pin, to see the proof fail")
    arguments = parser.parse_args()

    print(f"eq cut: reading {arguments.netlist}")
    core_ports = read_core_ports(arguments.rtl_core)
    anchors = core_anchors(arguments.core_netlist)
    ports, instances = read_netlist(arguments.netlist)
    instances = swap(instances, arguments.swap_cell, arguments.swap_nets)
    ring_cells, shared, top_cells, bindings = cut(ports, instances, arguments.rtl_top, core_ports,
                                                  anchors, set(arguments.remove_port))

    # Refuse a core cell that touches a chip port
    supply = {name for cell, name, _ in instances if cell in SUPPLY_PADS}
    core_cells = {name for _, name, _ in instances} - top_cells - ring_cells - supply
    port_nets = {name for _, name, width in ports if not width}
    port_nets.update(f"{name}[{bit}]" for _, name, width in ports if width for bit in range(width[1], width[0] + 1))
    for cell, name, pins in instances:
        if name in core_cells and any(port_nets.intersection(nets) for nets in pins.values()):
            fail(f"{name} ({cell}) is wired to a chip port")

    added = write_core(arguments.core, instances, core_cells, bindings, core_ports)
    write_ring(arguments.ring, ports, instances, top_cells | ring_cells | shared, bindings, core_ports)
    print(f"eq cut: core {len(core_cells)} cells and {added} added at its outputs, "
          f"{len(bindings)} port bits bound, in {arguments.core}")
    print(f"eq cut: pad ring {len(top_cells)} cells of the top, {len(ring_cells)} of its own "
          f"and {len(shared)} shared with the core, in {arguments.ring}")


if __name__ == "__main__":
    main()
