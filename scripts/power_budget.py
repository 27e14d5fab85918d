#!/usr/bin/env python3
"""Power budget by unit and register load shares"""

import argparse
import collections
import csv
import os
import re
import shlex
import sys

GATE_CELL = "sg13g2_slgcp_1"
GATE_LOAD_LIMIT = 0.75

# The trial synthesis put about six registers behind each gate, for drive.
GATE_BITS = 6


def progress(message):
    print(f"power budget: {message}", flush=True)


# Netlist reading

def read_directions(liberty_files):
    directions = collections.defaultdict(dict)
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
    for path in liberty_files:
        cell = None
        pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = pin_pattern.match(line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin and pin not in directions[cell]:
                    directions[cell][pin] = match.group(1)
    return directions


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for part in re.findall(r"\\\S+|[^,\s]+", text):
        nets.append(part.lstrip("\\"))
    return nets


def read_netlist(path):
    """Return {instance: (cell, {pin: [nets]})} of the flat netlist."""
    instances = {}
    text = open(path).read()
    body = text[text.index(");") + 2:]
    statement_pattern = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("wire", "input", "output", "inout", "assign", "endmodule"):
            continue
        match = statement_pattern.match(statement)
        if not match:
            continue
        cell, name, pins_text = match.groups()
        pins = {}
        for pin, nets in pin_pattern.findall(pins_text):
            pins[pin] = split_nets(nets) if nets else []
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


# Names of units

LDPC_PARTS = {
    "u_ctrl": "LDPC control",
    "u_copy": "LDPC copy",
    "u_check": "LDPC check store",
    "u_readout": "LDPC readout",
}
CORE_UNITS = {
    "u_tdi": "Time deinterleaver (tdi)",
    "u_xsram_if": "External SRAM interface (xsram_if)",
    "u_demap": "Demapper (demap)",
    "u_llr_ring": "LLR ring (llr_ring)",
    "u_dec_buf": "Decoded-bit store (dec_buf)",
    "u_bch": "BCH decoder (bch)",
    "u_ts_out": "Stream output (ts_out)",
    "u_spi_regs": "SPI target and registers (spi_regs)",
    "u_mbist": "Memory BIST (mbist)",
    "u_sym_in": "Symbol input (sym_in)",
    "u_clk_rst": "Clocks and resets (clk_rst)",
}
PAD_GROUPS = [
    ("sym_", "Pads: symbol input (``sym_*``)"),
    ("sram_", "Pads: external SRAM (``sram_*``)"),
    ("ts_", "Pads: stream output (``ts_*``)"),
    ("spi_", "Pads: SPI (``spi_*``)"),
    ("core_clk", "Pads: clocks, reset and test"),
    ("rst_n", "Pads: clocks, reset and test"),
    ("test_mode", "Pads: clocks, reset and test"),
    ("vdd", "Pads: supplies"),
    ("vss", "Pads: supplies"),
    ("iovdd", "Pads: supplies"),
    ("iovss", "Pads: supplies"),
]
PAD_RING_FILL = "Pads: corners and pad fillers"
FILL_ROW = "Fill, decap and tap cells"
UNASSIGNED_ROW = "Logic reaching no register, macro or pad"
ROTATORS = "LDPC rotators"
LDPC_WRAPPERS = "LDPC SRAM wrappers (read and BIST registers)"


def register_variable(name):
    """u_core.u_bch.next_q[3]$_DFFE_PP_ gives u_core.u_bch.next_q."""
    base = name.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", base)


def register_element(name):
    """An element of an unpacked array, or the whole vector."""
    base = name.split("$", 1)[0]
    indexes = re.findall(r"\[\d+\]", base[len(register_variable(name)):])
    if len(indexes) <= 1:
        return register_variable(name)
    return register_variable(name) + "".join(indexes[:-1])


def pad_group(port):
    for prefix, label in PAD_GROUPS:
        if port.startswith(prefix):
            return label
    return "Pads: other"


def unit_by_name(instance, cell):
    """The unit that an instance's own name gives, else None."""
    if cell.startswith("RM_IHPSG13"):
        wrapper = instance.split(".g_")[0]
        return "SRAM " + wrapper.replace("u_core.", "")
    if cell.startswith(("sg13g2_Filler", "sg13g2_Corner")) or instance.startswith("IO_FILL"):
        return PAD_RING_FILL
    if cell.startswith("sg13g2_IOPad"):
        return pad_group(instance.replace("u_pad_", "", 1))
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tap")) or instance.startswith(("FILLER", "TAP", "PHY_")):
        return FILL_ROW
    if not instance.startswith("u_core."):
        return None
    parts = instance.split(".")
    unit = parts[1]
    if unit == "u_ldpc":
        part = parts[2]
        lane = re.match(r"g_lane\[(\d+)\]", part)
        if lane:
            return f"LDPC lane {int(lane.group(1))}"
        if part in LDPC_PARTS:
            return LDPC_PARTS[part]
        if re.match(r"u_(post|vc_fifo|chk)_mem\d", part):
            return LDPC_WRAPPERS
        # The LDPC top level holds only the rotator's and unrotator's registers.
        return ROTATORS
    if unit in CORE_UNITS:
        return CORE_UNITS[unit]
    if unit.startswith("g_scan_out"):
        return "Scan outputs"
    return "Core: " + unit


# Monitor of register loads

def clock_sources(instances, directions, cells=r"sg13g2_s?df"):
    """Map each register to the first cell on its clock path that is neither a buffer nor a functional gate."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                for net in nets:
                    drivers[net] = (name, cell, pins)
    sources = {}
    for name, (cell, pins) in instances.items():
        if "CLK" not in pins or not re.match(cells, cell):
            continue
        net = pins["CLK"][0] if pins["CLK"] else None
        source = None
        for _ in range(60):
            if net not in drivers:
                source = net
                break
            driver, driver_cell, driver_pins = drivers[net]
            if re.match(r"sg13g2_(buf|inv|dlygate)", driver_cell):
                net = driver_pins.get("A", [None])[0]
                continue
            # A register behind a functional gate runs on the gate's own clock.
            if driver_cell == GATE_CELL:
                net = driver_pins.get("CLK", [None])[0]
                continue
            source = driver
            break
        sources[name] = source
    return sources


def gate_path(name):
    """The RTL instance of scan_clock_gate that a netlist gate cell comes from."""
    return name[:-len(".u_cell")] if name.endswith(".u_cell") else name


def gate_group(name):
    """Gates of one generate loop share a row, except the lanes and their rings."""
    return re.sub(r"\.(g_(?!lane\b|old_ring\b)\w+)\[\d+\]", r".\1[*]", gate_path(name))


def clock_fanout(instances, directions):
    """Map each net to the registers and macros that it clocks through buffers."""
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if directions.get(cell, {}).get(pin) != "output":
                for net in nets:
                    sinks[net].append((name, cell, pin))
    outputs = {}
    for name, (cell, pins) in instances.items():
        outputs[name] = [net for pin, nets in pins.items() if directions.get(cell, {}).get(pin) == "output" for net in nets]

    def reached(net):
        registers = []
        macros = []
        buffers = []
        pending = [net]
        while pending:
            for sink, cell, pin in sinks.get(pending.pop(), []):
                if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
                    buffers.append(sink)
                    pending.extend(outputs[sink])
                elif re.match(r"sg13g2_s?df", cell) and pin == "CLK":
                    registers.append(sink)
                elif cell.startswith("RM_") and pin.endswith("CLK"):
                    macros.append(sink)
        return registers, macros, buffers

    return reached


def clock_of_source(source):
    if source is None:
        return "core_clk"
    if "sym_clk_mux" in source or "u_pad_sym_clk" in source:
        return "sym_clk"
    if "spi_clk_mux" in source or "u_pad_spi_sclk" in source:
        return "spi_sclk"
    return "core_clk"


def write_monitor(arguments):
    progress(f"reading {arguments.netlist}")
    directions = read_directions(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    sources = clock_sources(instances, directions)
    elements = collections.OrderedDict()
    for name in sorted(sources):
        base = name.split("$", 1)[0]
        elements.setdefault(register_element(name), []).append((base, clock_of_source(sources[name])))
    variables = collections.OrderedDict()
    for element, bits in elements.items():
        variables.setdefault(register_variable(bits[0][0]), []).extend(bits)
    progress(f"{len(sources)} registers in {len(elements)} elements of {len(variables)} variables")

    # Functional gates, each with the clock of its CLK pin and the registers behind it
    gate_sources = clock_sources(instances, directions, cells=GATE_CELL)
    reached = clock_fanout(instances, directions)
    gates = []
    for name in sorted(gate_sources):
        registers, _, _ = reached(instances[name][1]["GCLK"][0])
        gates.append((name, clock_of_source(gate_sources[name]), len(registers)))
    progress(f"{len(gates)} functional clock gates serving {sum(count for _, _, count in gates)} registers")

    lines = [
        f"// Register load monitor, generated by scripts/power_budget.py monitor from {arguments.netlist}",
        "module power_monitor;",
        "",
        "  longint unsigned cycles [3];",
    ]
    groups = [("element", key, bits) for key, bits in elements.items()]
    groups += [("variable", key, bits) for key, bits in variables.items()]
    units = collections.OrderedDict()
    for index, (kind, key, bits) in enumerate(groups):
        if kind == "element":
            unit = unit_by_name(bits[0][0], "").replace(" ", "~")
            units.setdefault(unit, []).append(index)
    lines.append(f"  longint unsigned loads [{len(groups)}];")
    if gates:
        lines.append(f"  longint unsigned opens [{len(gates)}];")
    lines.append(f"  longint unsigned unit_loads [{len(units)}];")
    lines.append("")
    clock_index = {"core_clk": 0, "sym_clk": 1, "spi_sclk": 2}
    by_clock = collections.defaultdict(list)
    for index, (kind, key, bits) in enumerate(groups):
        # Take a vector, or an array that synthesis numbered as one, as a whole, so that
        # the layout's bit numbers never index the RTL's array.
        if key == register_variable(bits[0][0]) and all(bit.count("[") <= 1 for bit, _ in bits):
            whole = f"chepstow_tb.dut.{key}"
            lines.append(f"  wire [$bits({whole})-1:0] group_{index} = {{>>{{{whole}}}}};")
            lines.append(f"  logic [$bits({whole})-1:0] held_{index};")
        else:
            references = ", ".join(f"chepstow_tb.dut.{bit}" for bit, _ in bits)
            lines.append(f"  wire [{len(bits) - 1}:0] group_{index} = {{{references}}};")
            lines.append(f"  logic [{len(bits) - 1}:0] held_{index};")
        clocks = {clock for _, clock in bits}
        by_clock["core_clk" if len(clocks) > 1 else clocks.pop()].append(index)

    by_gate_clock = collections.defaultdict(list)
    for index, (name, clock, _) in enumerate(gates):
        lines.append(f"  wire enable_{index} = chepstow_tb.dut.{gate_path(name)}.enable;")
        by_gate_clock[clock].append(index)

    # Keep a core clock copy of the words of other clocks for the units' counts
    core_indexes = set(by_clock["core_clk"])
    for indexes in units.values():
        for index in indexes:
            if index not in core_indexes:
                lines.append(f"  logic [$bits(group_{index})-1:0] core_held_{index};")

    # Compare on the falling edge, when every register of the rising edge has settled.
    # A gate's enable settles by then too and holds until the next rising edge, which the
    # gate's latch samples, so it is counted on the falling edge as well.
    for clock in by_gate_clock:
        by_clock.setdefault(clock, [])
    for clock, indexes in by_clock.items():
        lines.append("")
        lines.append(f"  always @(negedge chepstow_tb.{clock}) begin")
        for index in by_gate_clock.get(clock, []):
            lines.append(f"    if (enable_{index} === 1'b1) opens[{index}]++;")
        lines.append(f"    cycles[{clock_index[clock]}]++;")
        if clock == "core_clk":
            for number, indexes_of_unit in enumerate(units.values()):
                terms = [f"group_{index} !== " + (f"held_{index}" if index in core_indexes else f"core_held_{index}")
                         for index in indexes_of_unit]
                lines.append(f"    if ({' || '.join(terms)}) unit_loads[{number}]++;")
                for index in indexes_of_unit:
                    if index not in core_indexes:
                        lines.append(f"    core_held_{index} <= group_{index};")
        for index in indexes:
            lines.append(f"    if (group_{index} !== held_{index}) loads[{index}]++;")
            lines.append(f"    held_{index} <= group_{index};")
        lines.append("  end")
    lines.append("")
    lines.append("  final begin")
    lines.append("    int file;")
    lines.append("    string path;")
    lines.append("    if (!$value$plusargs(\"power_counts=%s\", path)) path = \"power_counts.txt\";")
    lines.append("    file = $fopen(path, \"w\");")
    for clock, index in clock_index.items():
        lines.append(f"    $fdisplay(file, \"cycles {clock} %0d\", cycles[{index}]);")
    for index, (kind, key, bits) in enumerate(groups):
        clocks = {clock for _, clock in bits}
        clock = "core_clk" if len(clocks) > 1 else next(iter(clocks))
        lines.append(f"    $fdisplay(file, \"{kind} {key} {len(bits)} {clock} %0d\", loads[{index}]);")
    for number, (unit, indexes) in enumerate(units.items()):
        bits = sum(len(groups[index][2]) for index in indexes)
        lines.append(f"    $fdisplay(file, \"unit {unit} {bits} core_clk %0d\", unit_loads[{number}]);")
    for index, (name, clock, registers) in enumerate(gates):
        lines.append(f"    $fdisplay(file, \"gate {name} {registers} {clock} %0d\", opens[{index}]);")
    lines.append("    $fclose(file);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append("bind chepstow_tb power_monitor u_power_monitor ();")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    progress(f"wrote {arguments.out}")


# Power tables

def read_power_folder(folder):
    progress(f"reading {folder}")
    rows = list(csv.DictReader(open(os.path.join(folder, "instances.tsv")), delimiter="\t"))
    groups = {"sequential": set(), "clock": set()}
    clocks = {}
    for line in open(os.path.join(folder, "clocks.log")):
        words = line.split()
        if len(words) >= 3 and words[0] == "GROUP":
            groups[words[1]].add(words[2])
        elif len(words) >= 4 and words[0] == "CLOCK":
            clocks[words[1]] = (float(words[2]), int(words[3]))
    script = open(os.path.join(folder, "power.tcl")).read()
    libraries = re.findall(r"\"([^\"]+\.lib)\"", re.search(r"set ::so::libs \[list (.*?)\]\n", script).group(1))
    annotate = re.search(r"set ::so::annotate \"([^\"]+)\"", script).group(1)
    return rows, groups, clocks, libraries, annotate


def power_class(row, groups):
    """The sign-off command's classes, in the order that reproduces its figures."""
    cell = row["cell"]
    if cell.startswith("RM_"):
        return "macro"
    if cell.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
        return "pad"
    if row["instance"] in groups["clock"]:
        return "clock"
    if row["instance"] in groups["sequential"]:
        return "sequential"
    return "combinational"


def read_activity(path, field=2):
    """Toggle rates of the pins, or with field 3 the share of time that each is high."""
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            rates[match.group(1).replace("\\", "")] = float(match.group(field))
    return rates


def read_counts(path):
    cycles = {}
    elements = {}
    variables = {}
    units = {}
    gates = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cycles":
            cycles[words[1]] = int(words[2])
        else:
            kind, key, bits, clock, loads = words
            table = {"element": elements, "variable": variables, "unit": units, "gate": gates}[kind]
            table[key.replace("~", " ") if kind == "unit" else key] = (int(bits), clock, int(loads))
    return cycles, elements, variables, units, gates


def assign_logic(instances, directions, owner):
    """Share each unowned cell out over the owners of the pins that its outputs reach."""
    sinks = collections.defaultdict(list)
    outputs = {}
    for name, (cell, pins) in instances.items():
        outputs[name] = []
        for pin, nets in pins.items():
            direction = directions.get(cell, {}).get(pin, "input")
            for net in nets:
                if direction == "output":
                    outputs[name].append(net)
                else:
                    sinks[net].append((name, pin))

    memo = {}

    def endpoint(name, pin):
        unit = owner.get(name)
        if unit is None:
            return None
        # The lane registers the rotator's output as it arrives, so that cone is the rotator's.
        if re.match(r"u_core\.u_ldpc\.g_lane\[\d+\]\.u_lane\.p_q\[", name) and pin == "D":
            return ROTATORS
        return unit

    def reach(name, trail):
        if name in memo:
            return memo[name]
        trail.add(name)
        total = collections.Counter()
        for net in outputs.get(name, []):
            for sink, pin in sinks.get(net, []):
                unit = endpoint(sink, pin)
                if unit is not None:
                    total[unit] += 1
                elif sink not in trail:
                    for key, value in reach(sink, trail).items():
                        total[key] += value
        trail.discard(name)
        # Keep shares only, so that wide fan-outs stay small.
        count = sum(total.values())
        memo[name] = collections.Counter({key: value / count for key, value in total.items()}) if count else collections.Counter()
        return memo[name]

    sys.setrecursionlimit(200000)
    shares = {}
    for name in instances:
        if name in owner:
            continue
        found = reach(name, set())
        if not found:
            # A cell without outputs (antenna diode) goes with the net that it sits on.
            cell, pins = instances[name]
            for nets in pins.values():
                for net in nets:
                    for sink, pin in sinks.get(net, []):
                        if sink != name:
                            unit = endpoint(sink, pin)
                            found.update({unit: 1} if unit else reach(sink, set()))
        shares[name] = found
    return shares


def rst_table(title, header, rows, note):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Generated by scripts/power_budget.py: {note}", "", f".. table:: {title}", "", "   " + rule]
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return "\n".join(lines) + "\n"


class TableError(Exception):
    pass


def read_rst_table(path, columns):
    """Read one table that rst_table wrote and return {first cell: {column: value}} of the named columns."""
    lines = open(path).read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()

    def fail(number, reason):
        shown = lines[number - 1] if 0 < number <= len(lines) else ""
        raise TableError(f"{path} line {number}: {reason}: {shown!r}")

    # Skip the generated note, then expect the directive and the rules
    number = 0
    while number < len(lines) and (lines[number] == "" or
                                   (lines[number].startswith(".. ") and not lines[number].startswith(".. table::"))):
        number += 1
    if number >= len(lines) or not lines[number].startswith(".. table:: "):
        fail(number + 1, "expected a '.. table::' directive")
    number += 1
    if number >= len(lines) or lines[number] != "":
        fail(number + 1, "expected a blank line after the directive")
    number += 1
    rule = lines[number] if number < len(lines) else ""
    if not re.fullmatch(r"   =+(  =+)*", rule):
        fail(number + 1, "expected the table's top rule")
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]

    def cells(index):
        line = lines[index] if index < len(lines) else ""
        if len(line) > spans[-1][1] or len(line) < 4 or not line.startswith("   ") or line[3] == " ":
            fail(index + 1, "row does not fit the table's rules")
        for (_, end), (start, _) in zip(spans, spans[1:]):
            if line[end:start].strip():
                fail(index + 1, f"text crosses a column boundary at character {end + 1}")
        return [line[start:end].strip() for start, end in spans]

    header = cells(number + 1)
    if number + 2 >= len(lines) or lines[number + 2] != rule:
        fail(number + 3, "expected the rule under the header")
    missing = [name for name in columns if name not in header]
    if missing:
        fail(number + 2, f"no column {', '.join(missing)}")
    rows = {}
    index = number + 3
    while index < len(lines) and lines[index] != rule:
        row = cells(index)
        if not row[0]:
            fail(index + 1, "row without a name")
        if row[0] in rows:
            fail(index + 1, f"second row named {row[0]}")
        values = {}
        for name in columns:
            text = row[header.index(name)]
            try:
                values[name] = float(text)
            except ValueError:
                fail(index + 1, f"{name} is not a number")
        rows[row[0]] = values
        index += 1
    if index >= len(lines):
        fail(index, "table has no bottom rule")
    for rest in range(index + 1, len(lines)):
        if lines[rest].strip():
            fail(rest + 1, "text after the table")
    return rows


def read_before(folder):
    """Power by class and by unit of a previous record, checked against its own totals."""
    classes_path = os.path.join(folder, "classes.rst")
    units_path = os.path.join(folder, "units.rst")
    progress(f"reading {classes_path} and {units_path}")
    column = "instances.tsv (mW)"
    classes = {key: values[column] for key, values in read_rst_table(classes_path, [column]).items()}
    parts = ["Sequential", "Clock", "Logic", "Macro", "Pad"]
    unit_rows = read_rst_table(units_path, parts + ["Total (mW)", "Share (%)"])
    for key, values in unit_rows.items():
        if abs(sum(values[part] for part in parts) - values["Total (mW)"]) > 0.003:
            raise TableError(f"{units_path}: the classes of {key} do not sum to its total")
    units = {key: values["Total (mW)"] for key, values in unit_rows.items()}
    for path, table, names in ((classes_path, classes, ("sequential", "clock", "combinational", "macro", "pad", "total")),
                               (units_path, units, ("Total",))):
        for name in names:
            if name not in table:
                raise TableError(f"{path}: no row {name}")
    # Hold the rows to their totals, so that a lost or doubled row is seen
    summed = sum(classes[name] for name in ("sequential", "clock", "combinational", "macro", "pad"))
    if abs(summed - classes["total"]) > 0.005:
        raise TableError(f"{classes_path}: classes sum to {summed:.3f} mW, total row {classes['total']:.3f} mW")
    summed = sum(value for name, value in units.items() if name != "Total")
    if abs(summed - units["Total"]) > 0.0005 * len(units) + 0.002:
        raise TableError(f"{units_path}: units sum to {summed:.3f} mW, total row {units['Total']:.3f} mW")
    return classes, units


def change_row(name, before, after):
    if before is None or after is None:
        return [name, "" if before is None else f"{before:.3f}", "" if after is None else f"{after:.3f}", "", ""]
    percent = f"{100 * (after - before) / before:+.1f}" if before else ""
    return [name, f"{before:.3f}", f"{after:.3f}", f"{after - before:+.3f}", percent]


UNIT_ORDER = list(dict.fromkeys(label for _, label in PAD_GROUPS)) + [
    PAD_RING_FILL, "Clock network",
    "Symbol input (sym_in)", "Time deinterleaver (tdi)", "External SRAM interface (xsram_if)", "Demapper (demap)",
    "LLR ring (llr_ring)", "LDPC control", ROTATORS, "LDPC lane", "LDPC check store", "LDPC copy", "LDPC readout",
    LDPC_WRAPPERS, "Decoded-bit store (dec_buf)", "BCH decoder (bch)", "Stream output (ts_out)",
    "SPI target and registers (spi_regs)", "Memory BIST (mbist)", "Clocks and resets (clk_rst)", "Scan outputs",
    "SRAM u_llr_ring", "SRAM u_ldpc.u_post", "SRAM u_ldpc.u_vc_fifo", "SRAM u_ldpc.u_chk", "SRAM u_dec_buf",
]


def unit_order(unit):
    """Pads, clocks, then the units in the order that data passes them, and what is left last."""
    for index, prefix in enumerate(UNIT_ORDER):
        if unit == prefix or (unit.startswith(prefix) and prefix in ("LDPC lane",) + tuple(UNIT_ORDER[-5:])):
            number = re.findall(r"\d+", unit[len(prefix):])
            return (index, int(number[0]) if number else 0, unit)
    return (len(UNIT_ORDER), 0, unit)


def write(out, name, text):
    with open(os.path.join(out, name), "w") as handle:
        handle.write(text)
    progress(f"wrote {os.path.join(out, name)}")


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def report(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    command = shlex.join(["python3", "scripts/power_budget.py"] + sys.argv[1:])

    # Read the previous record first, so that a bad table stops the run early
    before = None
    if arguments.before:
        try:
            before = read_before(arguments.before)
        except (TableError, OSError) as error:
            sys.exit(f"power budget: FAIL, cannot read the previous record: {error}")
    rows, groups, clocks, libraries, annotate = read_power_folder(arguments.power)
    classes = ["sequential", "clock", "combinational", "macro", "pad"]

    # Read the layout's netlist
    progress(f"reading {arguments.netlist}")
    directions = read_directions(libraries)
    instances = read_netlist(arguments.netlist)
    progress(f"{len(instances)} netlist instances, {len(rows)} rows of power")

    # Own units by name, the clock class apart
    owner = {}
    row_by_name = {row["instance"]: row for row in rows}
    for name, (cell, _) in instances.items():
        row = row_by_name.get(name)
        if row and power_class(row, groups) == "clock":
            owner[name] = "Clock network"
            continue
        unit = unit_by_name(name, cell)
        if unit:
            owner[name] = unit
    progress("sharing out the logic without a unit name")
    shares = assign_logic(instances, directions, owner)

    # Sum power by unit and class
    table = collections.defaultdict(lambda: collections.Counter())
    totals = collections.Counter()
    for row in rows:
        name = row["instance"]
        power = float(row["total_w"])
        kind = power_class(row, groups)
        totals[kind] += power
        totals["internal"] += float(row["internal_w"])
        totals["switching"] += float(row["switching_w"])
        totals["leakage"] += float(row["leakage_w"])
        if kind == "clock":
            table["Clock network"][kind] += power
            continue
        unit = unit_by_name(name, row["cell"])
        if unit:
            table[unit][kind] += power
        elif name in shares and shares[name]:
            for key, share in shares[name].items():
                table[key][kind] += power * share
        elif name in shares:
            table[UNASSIGNED_ROW][kind] += power
        else:
            table["Not in the netlist"][kind] += power
    total = sum(totals[kind] for kind in classes)

    # Compare with the sign-off figures
    figures = {}
    report_path = os.path.join(os.path.dirname(os.path.normpath(arguments.power)), "report.json")
    if os.path.exists(report_path):
        import json
        figures = json.load(open(report_path)).get("figures", {})
    check_rows = []
    for kind in classes + ["internal", "switching", "leakage"]:
        figure = figures.get(f"{kind}_power_mw")
        mine = totals[kind] * 1e3
        check_rows.append([kind, f"{mine:.3f}", f"{figure:.3f}" if figure is not None else "not found",
                           f"{mine - figure:+.4f}" if figure is not None else ""])
    check_rows.append(["total", f"{total * 1e3:.3f}",
                       f"{figures['power_mw']:.3f}" if "power_mw" in figures else "not found",
                       f"{total * 1e3 - figures['power_mw']:+.4f}" if "power_mw" in figures else ""])
    write(arguments.out, "classes.rst", rst_table(
        "Power by class", ["Class", "instances.tsv (mW)", "Sign-off figure (mW)", "Difference (mW)"],
        check_rows, command))

    unit_rows = []
    for unit in sorted(table, key=unit_order):
        values = table[unit]
        unit_rows.append([unit] + [milliwatts(values[kind]) for kind in classes]
                         + [milliwatts(sum(values.values())), f"{100 * sum(values.values()) / total:.1f}"])
    unit_rows.append(["Total"] + [milliwatts(totals[kind]) for kind in classes] + [milliwatts(total), "100.0"])
    write(arguments.out, "units.rst", rst_table(
        "Power by unit", ["Unit", "Sequential", "Clock", "Logic", "Macro", "Pad", "Total (mW)", "Share (%)"],
        unit_rows, command))
    check = sum(sum(values.values()) for values in table.values())
    progress(f"units sum to {check * 1e3:.3f} mW of {total * 1e3:.3f} mW")

    # Hold both against the previous record
    if before:
        before_classes, before_units = before
        header = [f"{arguments.before_label} (mW)", f"{arguments.label} (mW)", "Change (mW)", "Change (%)"]
        after_classes = {kind: totals[kind] * 1e3 for kind in classes + ["internal", "switching", "leakage"]}
        after_classes["total"] = total * 1e3
        rows_of_classes = [change_row(kind, before_classes.get(kind), after_classes.get(kind))
                           for kind in list(after_classes) + [kind for kind in before_classes if kind not in after_classes]]
        write(arguments.out, "before_after_classes.rst", rst_table(
            f"Power by class, {arguments.before_label} and {arguments.label}", ["Class"] + header, rows_of_classes, command))
        after_units = {unit: sum(values.values()) * 1e3 for unit, values in table.items()}
        names = sorted(set(after_units) | set(before_units) - {"Total"}, key=unit_order)
        rows_of_units = [change_row(unit, before_units.get(unit), after_units.get(unit)) for unit in names]
        rows_of_units.append(change_row("Total", before_units["Total"], total * 1e3))
        write(arguments.out, "before_after_units.rst", rst_table(
            f"Power by unit, {arguments.before_label} and {arguments.label}", ["Unit"] + header, rows_of_units, command))
        progress(f"{arguments.before_label} {before_units['Total']:.3f} mW, {arguments.label} {total * 1e3:.3f} mW")

    # Clock network by tree and stage
    # The tree builder names its buffers clkbuf_STAGE_..._NET, with the tree's own net last.
    # The trees behind functional gates share a row for each row of the gate table.
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                for net in nets:
                    drivers[net] = name
    clock_net_sinks = collections.defaultdict(list)
    macro_clock_sinks = collections.defaultdict(list)
    gate_clock_sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if re.match(r"sg13g2_s?df", cell) and pins.get("CLK"):
            clock_net_sinks[pins["CLK"][0]].append(name)
        elif cell == GATE_CELL and pins.get("CLK"):
            gate_clock_sinks[pins["CLK"][0]].append(name)
        elif cell.startswith("RM_"):
            for pin, nets in pins.items():
                if pin.endswith("CLK") and nets:
                    macro_clock_sinks[nets[0]].append(name)
    functional_gates = sorted(name for name, (cell, _) in instances.items() if cell == GATE_CELL)

    def tree_of(driver):
        if instances.get(driver, ("", {}))[0] == GATE_CELL:
            group = gate_group(driver)
            return f"trees of {group}" if "[*]" in group else f"tree of {group}"
        return f"tree from {driver}"

    clock_rows = collections.defaultdict(collections.Counter)
    tree_registers = collections.Counter()
    tree_macros = collections.Counter()
    tree_gates = collections.Counter()
    for row in rows:
        if power_class(row, groups) != "clock":
            continue
        name = row["instance"]
        if name.startswith("clkbuf_") and "__" in name:
            net = "_" + name.rsplit("__", 1)[1]
            tree = tree_of(drivers.get(net, net))
            if name.startswith("clkbuf_leaf"):
                stage = "leaf"
                cell, pins = instances.get(name, ("", {}))
                for pin, nets in pins.items():
                    if directions.get(cell, {}).get(pin) == "output":
                        tree_registers[tree] += sum(len(clock_net_sinks.get(out, [])) for out in nets)
                        tree_macros[tree] += sum(len(macro_clock_sinks.get(out, [])) for out in nets)
                        tree_gates[tree] += sum(len(gate_clock_sinks.get(out, [])) for out in nets)
            elif name.startswith("clkbuf_0_"):
                stage = "root"
            else:
                stage = "branch"
            clock_rows[tree][stage] += float(row["total_w"])
        elif row["cell"] == GATE_CELL:
            clock_rows[tree_of(name)]["gate"] += float(row["total_w"])
        else:
            clock_rows["Clock gates, muxes, delays and ports"]["other"] += float(row["total_w"])

    # Registers clocked straight from a gate's output, without a tree
    for name in functional_gates:
        out = instances[name][1].get("GCLK", [None])[0]
        tree = tree_of(name)
        tree_registers[tree] += len(clock_net_sinks.get(out, []))
        tree_macros[tree] += len(macro_clock_sinks.get(out, []))

    tree_rows = []
    gate_column = bool(functional_gates)
    for key in sorted(clock_rows, key=lambda key: -sum(clock_rows[key].values())):
        values = clock_rows[key]
        counts = [tree_registers.get(key, ""), tree_macros.get(key, "")]
        if gate_column:
            counts.append(tree_gates.get(key, ""))
        stages = [milliwatts(values[stage]) for stage in (("gate", "root", "branch", "leaf") if gate_column else ("root", "branch", "leaf"))]
        tree_rows.append([key] + counts + stages + [milliwatts(sum(values.values()))])
    stages = collections.Counter()
    for values in clock_rows.values():
        stages.update(values)
    counts = [sum(tree_registers.values()), sum(tree_macros.values())] + ([sum(tree_gates.values())] if gate_column else [])
    sums = [milliwatts(stages[stage]) for stage in (("gate", "root", "branch", "leaf") if gate_column else ("root", "branch", "leaf"))]
    tree_rows.append(["Total"] + counts + sums + [milliwatts(totals["clock"])])
    header = ["Part", "Registers", "Macro clock pins"] + (["Gate clock pins", "Functional gates (mW)"] if gate_column else [])
    write(arguments.out, "clock_network.rst", rst_table(
        "Clock network", header + ["Root (mW)", "Branches (mW)", "Leaves (mW)", "Total (mW)"], tree_rows, command))

    summary = [
        ["Power of the workload", milliwatts(total)],
        ["Power outside the pads", milliwatts(total - totals["pad"])],
        ["Registers and clock network", milliwatts(totals["sequential"] + totals["clock"])],
        ["Clock tree roots and branches", milliwatts(stages["root"] + stages["branch"])],
        ["Clock tree leaves", milliwatts(stages["leaf"])],
    ]

    if not arguments.activity:
        write(arguments.out, "summary.rst", rst_table("Summary", ["Figure", "Value"], summary, command))
        return

    # Register loads from the simulator's counts
    cycles, elements, variables, units, gate_counts = read_counts(arguments.activity)
    progress(f"{len(elements)} elements, {cycles['core_clk']} core_clk cycles")

    def share(entry):
        bits, clock, loads = entry
        return loads / cycles[clock] if cycles.get(clock) else 0.0

    # Share out each leaf buffer over the registers that it clocks
    register_leaf = collections.Counter()
    for name, (cell, pins) in instances.items():
        if not name.startswith("clkbuf_leaf") or name not in row_by_name:
            continue
        out = [net for pin, nets in pins.items() if directions.get(cell, {}).get(pin) == "output" for net in nets]
        registers = [sink for net in out for sink in clock_net_sinks.get(net, [])]
        for register in registers:
            register_leaf[register] += float(row_by_name[name]["total_w"]) / len(registers)

    # Split each register's internal power into its clock part and its data part
    # The data part is the slope of internal power over output toggles, fitted for each cell type.
    rates = read_activity(arguments.activity_tcl or annotate)
    clock_rates = {clock: rates.get(clock, 0.0) / 2 for clock in ("core_clk", "sym_clk", "spi_sclk")}
    samples = collections.defaultdict(list)
    for row in rows:
        if power_class(row, groups) == "sequential" and not row["cell"].startswith("RM_"):
            rate = rates.get(row["instance"] + ".Q")
            if rate is not None:
                samples[row["cell"]].append((rate, float(row["internal_w"])))
    slopes = {}
    for cell, points in samples.items():
        count = len(points)
        mean_rate = sum(rate for rate, _ in points) / count
        mean_power = sum(power for _, power in points) / count
        spread = sum((rate - mean_rate) ** 2 for rate, _ in points)
        slopes[cell] = sum((rate - mean_rate) * (power - mean_power) for rate, power in points) / spread if spread else 0.0

    register_rows = []
    for row in rows:
        if power_class(row, groups) != "sequential" or row["cell"].startswith("RM_"):
            continue
        name = row["instance"]
        element = register_element(name)
        entry = elements.get(element)
        internal = float(row["internal_w"])
        rate = rates.get(name + ".Q", 0.0)
        clock = entry[1] if entry else "core_clk"
        register_rows.append({
            "name": name, "element": element, "variable": register_variable(name),
            "unit": unit_by_name(name, row["cell"]), "share": share(entry) if entry else None,
            "own": rate / clock_rates[clock] if clock_rates.get(clock) else 0.0,
            "clock_part": max(internal - slopes.get(row["cell"], 0.0) * rate, 0.0),
            "leaf": register_leaf.get(name, 0.0), "total": float(row["total_w"]),
        })
    measured = [register for register in register_rows if register["share"] is not None]
    seldom = [register for register in measured if register["share"] < 0.25]
    progress(f"{len(measured)} of {len(register_rows)} registers measured, {len(seldom)} load in under a quarter of their cycles")

    # Hold the counts against the gate-level toggles of the sign-off's run
    # A word changes at least as often as its busiest bit and at most as often as all its bits together.
    bit_rates = collections.defaultdict(list)
    for register in register_rows:
        bit_rates[register["element"]].append(register["own"])
    outside = []
    for element, entry in sorted(elements.items()):
        found = bit_rates.get(element)
        if not found:
            outside.append([element, entry[0], f"{100 * share(entry):.2f}", "no register", ""])
            continue
        low = max(found)
        high = sum(found)
        value = share(entry)
        if value < 0.9 * low - 1e-4 or value > 1.1 * high + 1e-4:
            outside.append([element, entry[0], f"{100 * value:.2f}", f"{100 * low:.2f}", f"{100 * high:.2f}"])
    outside.insert(0, ["Elements within the bounds", len(elements) - len(outside), "", "", ""])
    write(arguments.out, "load_check.rst", rst_table(
        "Load counts against the layout's toggles",
        ["Element", "Bits", "Load (%)", "Busiest bit (%)", "All bits (%)"], outside, command))

    # Banks of 8 bits or more
    by_variable = collections.defaultdict(list)
    for register in measured:
        by_variable[register["variable"]].append(register)
    bank_rows = []
    for variable, members in by_variable.items():
        if len(members) < 8:
            continue
        entry = variables.get(variable)
        bits = len(members)
        element_share = sum(register["share"] for register in members) / bits
        bank_rows.append((variable, bits, entry[1] if entry else "", share(entry) if entry else 0.0, element_share,
                          sum(register["total"] for register in members)))
    bank_rows.sort(key=lambda row: (-row[5], row[0]))
    write(arguments.out, "banks.rst", rst_table(
        "Register loads by bank",
        ["Register (RTL name)", "Bits", "Clock", "Any bit loads (%)", "Each word loads (%)", "Power (mW)"],
        [[name, bits, clock, f"{100 * any_share:.1f}", f"{100 * element_share:.1f}", milliwatts(power)]
         for name, bits, clock, any_share, element_share, power in bank_rows], command))

    # Functional clock gates, by generate loop and lane ring
    gate_table = []
    gate_entries = []
    if functional_gates:
        missing = [name for name in functional_gates if name not in gate_counts]
        extra = [name for name in gate_counts if name not in instances]
        if missing or extra:
            sys.exit(f"power budget: FAIL, {arguments.activity} has no open count for {len(missing)} of the layout's "
                     f"{len(functional_gates)} gates and counts {len(extra)} gates that the layout lacks "
                     f"(first {(missing + extra)[0]}); run the activity on this netlist")
        reached = clock_fanout(instances, directions)
        duties = read_activity(arguments.activity_tcl or annotate, field=3)
        for name in functional_gates:
            registers, macros, buffers = reached(instances[name][1]["GCLK"][0])
            count, clock, opens = gate_counts[name]
            if count != len(registers):
                sys.exit(f"power budget: FAIL, {name} serves {len(registers)} registers in the layout, "
                         f"{count} in {arguments.activity}")
            parent = gate_path(name).rsplit(".", 1)[0]
            banks = {re.sub(r"(g_\w+)\[\d+\]", r"\1[*]", register_variable(register)[len(parent) + 1:]
                            if register_variable(register).startswith(parent + ".") else register_variable(register))
                     for register in registers}
            banks.update(macro.split(".g_")[0][len(parent) + 1:] or macro for macro in macros)
            gate_entries.append({
                "name": name, "group": gate_group(name), "unit": unit_by_name(name, GATE_CELL), "clock": clock,
                "registers": len(registers), "macros": len(macros), "banks": banks,
                "open": opens / cycles[clock] if cycles.get(clock) else 0.0,
                "high": duties.get(name + ".GATE"),
                "tree": sum(float(row_by_name[buffer]["total_w"]) for buffer in [name] + buffers if buffer in row_by_name),
                "served": sum(float(row_by_name[register]["total_w"]) for register in registers if register in row_by_name),
            })
        grouped = collections.OrderedDict()
        for entry in sorted(gate_entries, key=lambda entry: (unit_order(entry["unit"]), entry["group"])):
            grouped.setdefault(entry["group"], []).append(entry)
        for group, members in grouped.items():
            banks = sorted(set().union(*(entry["banks"] for entry in members)))
            if len(banks) > 4:
                banks = banks[:3] + [f"{len(banks) - 3} more"]
            opens = [entry["open"] for entry in members]
            highs = [entry["high"] for entry in members if entry["high"] is not None]
            gate_table.append([group, members[0]["unit"], len(members), members[0]["clock"],
                              sum(entry["registers"] + entry["macros"] for entry in members), ", ".join(banks),
                              f"{100 * sum(opens) / len(opens):.2f}", f"{100 * min(opens):.2f}", f"{100 * max(opens):.2f}",
                              f"{100 * sum(highs) / len(highs):.2f}" if len(highs) == len(members) else "not found",
                              milliwatts(sum(entry["tree"] for entry in members)),
                              milliwatts(sum(entry["served"] for entry in members))])
        gate_table.append(["Total", "", len(gate_entries), "", sum(entry["registers"] + entry["macros"] for entry in gate_entries), "",
                          f"{100 * sum(entry['open'] for entry in gate_entries) / len(gate_entries):.2f}",
                          f"{100 * min(entry['open'] for entry in gate_entries):.2f}",
                          f"{100 * max(entry['open'] for entry in gate_entries):.2f}",
                          "",
                          milliwatts(sum(entry["tree"] for entry in gate_entries)),
                          milliwatts(sum(entry["served"] for entry in gate_entries))])
        write(arguments.out, "gates.rst", rst_table(
            "Functional clock gates",
            ["Gate (RTL instance)", "Unit", "Gates", "Clock", "Registers", "Registers served (RTL name)", "Open (%)",
             "Least open (%)", "Most open (%)", "Enable high, sign-off run (%)", "Gates and trees (mW)", "Registers (mW)"],
            gate_table, command))
        write(arguments.out, "gate_detail.rst", rst_table(
            "Functional clock gates, each",
            ["Gate (netlist instance)", "Clock", "Registers", "Open (%)", "Enable high, sign-off run (%)",
             "Gate and tree (mW)", "Registers (mW)"],
            [[entry["name"], entry["clock"], entry["registers"] + entry["macros"], f"{100 * entry['open']:.2f}",
              f"{100 * entry['high']:.2f}" if entry["high"] is not None else "not found",
              milliwatts(entry["tree"]), milliwatts(entry["served"])] for entry in gate_entries], command))
        progress(f"{len(gate_entries)} functional gates in {len(grouped)} rows")

    # Load shares by unit
    unit_loads = collections.defaultdict(list)
    for register in measured:
        unit_loads[register["unit"]].append(register)
    load_rows = []
    for unit in sorted(unit_loads, key=unit_order) + ["All registers"]:
        members = measured if unit == "All registers" else unit_loads[unit]
        count = len(members)
        whole = units.get(unit)
        load_rows.append([unit, count, f"{100 * share(whole):.1f}" if whole else "",
                          f"{100 * sum(r['share'] for r in members) / count:.1f}",
                          f"{100 * sum(1 for r in members if r['share'] < 0.25) / count:.1f}",
                          f"{100 * sum(1 for r in members if r['own'] < 0.25) / count:.1f}",
                          milliwatts(sum(r["clock_part"] for r in members)), milliwatts(sum(r["leaf"] for r in members))])
    write(arguments.out, "loads.rst", rst_table(
        "Register loads by unit",
        ["Unit", "Registers", "Any register loads (%)", "Mean load (%)", "Word loads under 1 in 4 (%)", "Own bit under 1 in 4 (%)",
         "Clock pins (mW)", "Leaf buffers (mW)"],
        load_rows, command))

    # Saving of ideal gating, word by word
    gate_rows = [row for row in rows if row["cell"] in ("sg13g2_lgcp_1", GATE_CELL)]
    gate_cost = sum(float(row["internal_w"]) + float(row["leakage_w"]) for row in gate_rows) / len(gate_rows)
    by_element = collections.defaultdict(list)
    for register in measured:
        by_element[(register["unit"], register["element"])].append(register)
    saving = collections.Counter()
    gates = collections.Counter()
    gated_bits = collections.Counter()
    kept = collections.Counter()
    for (unit, element), members in by_element.items():
        clocked = sum(r["clock_part"] + r["leaf"] for r in members)
        load = members[0]["share"]
        needed = -(-len(members) // GATE_BITS)
        gain = clocked * (1 - load) - gate_cost * needed
        if len(members) >= 8 and load < GATE_LOAD_LIMIT and gain > 0:
            saving[unit] += gain
            gates[unit] += needed
            gated_bits[unit] += len(members)
            kept[unit] += clocked * load
        else:
            kept[unit] += clocked
    # One gate at the root of each unit instead, open whenever any of its registers loads
    unit_saving = collections.Counter()
    for unit, members in unit_loads.items():
        whole = units.get(unit)
        if whole:
            clocked = sum(r["clock_part"] + r["leaf"] for r in members)
            unit_saving[unit] = max(clocked * (1 - share(whole)) - gate_cost, 0.0)

    saving_rows = []
    for unit in sorted(set(saving) | set(kept), key=unit_order):
        saving_rows.append([unit, gates[unit], gated_bits[unit], milliwatts(saving[unit]), milliwatts(kept[unit]),
                            milliwatts(unit_saving[unit])])
    saving_rows.append(["Total", sum(gates.values()), sum(gated_bits.values()), milliwatts(sum(saving.values())),
                        milliwatts(sum(kept.values())), milliwatts(sum(unit_saving.values()))])
    write(arguments.out, "gating_estimate.rst", rst_table(
        "Saving of ideal gating",
        ["Unit", "Word gates", "Gated bits", "Saving (mW)", "Still clocked (mW)", "Unit gate instead (mW)"],
        saving_rows, command))
    progress(f"ideal gating saves {sum(saving.values()) * 1e3:.2f} mW under {sum(gates.values())} gates")

    summary += [
        ["Registers", len(register_rows)],
        [f"{arguments.activity}: core_clk cycles", cycles.get("core_clk", 0)],
        ["Registers whose word loads in under 1 cycle in 4", f"{len(seldom)} ({100 * len(seldom) / len(measured):.1f} %)"],
        ["Register clock pins (internal power less the data part)", milliwatts(sum(r["clock_part"] for r in measured))],
        ["Leaf buffers shared out over their registers", milliwatts(sum(r["leaf"] for r in measured))],
        ["Gate cost (mean internal and leakage power of the kit clock gates)", f"{gate_cost * 1e6:.2f} uW"],
        ["Ideal gating: gates, gated bits", f"{sum(gates.values())}, {sum(gated_bits.values())}"],
        ["Ideal gating: saving", milliwatts(sum(saving.values()))],
        ["One gate for each unit instead: saving", milliwatts(sum(unit_saving.values()))],
        ["The better of the two in each unit: saving",
         milliwatts(sum(max(saving[unit], unit_saving[unit]) for unit in set(saving) | set(unit_saving)))],
    ]

    # Open shares of the functional gates, the lanes' rings apart
    if gate_entries:
        lanes = [entry for entry in gate_entries if ".g_old_ring[" in entry["name"]]
        others = [entry for entry in gate_entries if ".g_old_ring[" not in entry["name"]]
        summary.append(["Functional clock gates, registers behind them",
                        f"{len(gate_entries)}, {sum(entry['registers'] for entry in gate_entries)}"])
        for label, members in (("Lane old-ring gates", lanes), ("Other functional gates", others)):
            if not members:
                continue
            served = sum(entry["registers"] for entry in members)
            weighted = sum(entry["open"] * entry["registers"] for entry in members) / served if served else 0.0
            summary.append([f"{label} ({len(members)}): open, mean of gates and mean over their registers",
                            f"{100 * sum(entry['open'] for entry in members) / len(members):.2f} %, {100 * weighted:.2f} %"])
        summary.append(["Functional gates and the trees behind them", milliwatts(sum(entry["tree"] for entry in gate_entries))])

    # Saving of the trial synthesis' own gates
    if arguments.trial_netlist:
        progress(f"reading {arguments.trial_netlist}")
        trial = read_netlist(arguments.trial_netlist)
        gate_nets = {pins["GCLK"][0]: name for name, (cell, pins) in trial.items() if cell == GATE_CELL and pins.get("GCLK")}
        behind = collections.defaultdict(list)
        for name, (cell, pins) in trial.items():
            if pins.get("CLK") and pins["CLK"][0] in gate_nets:
                behind[gate_nets[pins["CLK"][0]]].append(name)
        by_name = {register["name"]: register for register in measured}
        trial_saving = 0.0
        trial_bits = collections.Counter()
        for gate, registers in behind.items():
            for name in registers:
                register = by_name.get(name)
                if register:
                    trial_saving += (register["clock_part"] + register["leaf"]) * (1 - register["share"])
                    trial_bits[register["variable"]] += 1
        trial_saving -= gate_cost * len(gate_nets)

        # Compare the trial's cell counts with the release synthesis
        trial_folder = os.path.dirname(arguments.trial_netlist)
        before = dict(line.split() for line in open(arguments.base_counts) if line.strip())
        after = dict(line.split() for line in open(os.path.join(trial_folder, "counts.txt")) if line.strip())
        trial_rows = []
        for key in ("flops", "logic_cells", "buffers_and_ties", "cell_area_um2"):
            trial_rows.append([key, before[key], after[key], f"{int(after[key]) - int(before[key]):+d}"])
        trial_rows.append(["clock gates inferred", 0, len(gate_nets), f"{len(gate_nets):+d}"])
        trial_rows.append(["registers behind them", 0, sum(len(names) for names in behind.values()),
                           f"{sum(len(names) for names in behind.values()):+d}"])
        write(arguments.out, "clock_gating_trial.rst", rst_table(
            "Clock gating trial synthesis", ["Count", "Release 1.1 synthesis", "Trial", "Change"], trial_rows, command))
        summary += [
            ["Trial synthesis: gates, gated bits", f"{len(gate_nets)}, {sum(trial_bits.values())}"],
            ["Trial synthesis: gated registers",
             ", ".join(f"{name} ({count})" for name, count in sorted(trial_bits.items()))],
            ["Trial synthesis: saving at ideal enables", milliwatts(trial_saving)],
        ]
    write(arguments.out, "summary.rst", rst_table("Summary", ["Figure", "Value (mW unless stated)"], summary, command))


def main():
    parser = argparse.ArgumentParser(description="Power budget by unit and register load shares")
    commands = parser.add_subparsers(dest="command", required=True)

    monitor = commands.add_parser("monitor", help="write the register load monitor")
    monitor.add_argument("--netlist", required=True)
    monitor.add_argument("--liberty", nargs="+", required=True)
    monitor.add_argument("--out", required=True)

    tables = commands.add_parser("report", help="write the tables")
    tables.add_argument("--power", required=True, help="the sign-off command's power folder")
    tables.add_argument("--netlist", required=True, help="the routed netlist that the power run read")
    tables.add_argument("--activity", help="register load counts of the monitor")
    tables.add_argument("--activity-tcl", help="the sign-off workload's pin activity, else power.tcl's")
    tables.add_argument("--trial-netlist", help="netlist of the clock gating trial synthesis")
    tables.add_argument("--base-counts", default="build/eco/src/build/synth/counts.txt",
                        help="cell counts of the release synthesis")
    tables.add_argument("--before", help="folder of a previous record's tables (classes.rst and units.rst)")
    tables.add_argument("--before-label", default="Before", help="column title of the previous record")
    tables.add_argument("--label", default="After", help="column title of this run")
    tables.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.command == "monitor":
        write_monitor(arguments)
    else:
        report(arguments)


if __name__ == "__main__":
    main()
