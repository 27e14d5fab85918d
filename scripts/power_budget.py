#!/usr/bin/env python3
"""Power budget by unit and register load shares"""

import argparse
import collections
import csv
import os
import re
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

def clock_sources(instances, directions):
    """Map each register to the first non-buffer cell on its clock path."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                for net in nets:
                    drivers[net] = (name, cell, pins)
    sources = {}
    for name, (cell, pins) in instances.items():
        if "CLK" not in pins or not re.match(r"sg13g2_s?df", cell):
            continue
        net = pins["CLK"][0] if pins["CLK"] else None
        source = None
        for _ in range(40):
            if net not in drivers:
                source = net
                break
            driver, driver_cell, driver_pins = drivers[net]
            if re.match(r"sg13g2_(buf|inv|dlygate)", driver_cell):
                net = driver_pins.get("A", [None])[0]
                continue
            source = driver
            break
        sources[name] = source
    return sources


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

    # Keep a core clock copy of the words of other clocks for the units' counts
    core_indexes = set(by_clock["core_clk"])
    for indexes in units.values():
        for index in indexes:
            if index not in core_indexes:
                lines.append(f"  logic [$bits(group_{index})-1:0] core_held_{index};")

    # Compare on the falling edge, when every register of the rising edge has settled.
    for clock, indexes in by_clock.items():
        lines.append("")
        lines.append(f"  always @(negedge chepstow_tb.{clock}) begin")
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


def read_activity(path):
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def read_counts(path):
    cycles = {}
    elements = {}
    variables = {}
    units = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cycles":
            cycles[words[1]] = int(words[2])
        else:
            kind, key, bits, clock, loads = words
            table = {"element": elements, "variable": variables, "unit": units}[kind]
            table[key.replace("~", " ") if kind == "unit" else key] = (int(bits), clock, int(loads))
    return cycles, elements, variables, units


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
    command = " ".join(["python3", "scripts/power_budget.py"] + sys.argv[1:])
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

    # Clock network by tree and stage
    # The tree builder names its buffers clkbuf_STAGE_..._NET, with the tree's own net last.
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                for net in nets:
                    drivers[net] = name
    clock_net_sinks = collections.defaultdict(list)
    macro_clock_sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if re.match(r"sg13g2_s?df", cell) and pins.get("CLK"):
            clock_net_sinks[pins["CLK"][0]].append(name)
        elif cell.startswith("RM_"):
            for pin, nets in pins.items():
                if pin.endswith("CLK") and nets:
                    macro_clock_sinks[nets[0]].append(name)
    clock_rows = collections.defaultdict(collections.Counter)
    tree_registers = collections.Counter()
    tree_macros = collections.Counter()
    for row in rows:
        if power_class(row, groups) != "clock":
            continue
        name = row["instance"]
        if name.startswith("clkbuf_") and "__" in name:
            net = "_" + name.rsplit("__", 1)[1]
            tree = f"tree from {drivers.get(net, net)}"
            if name.startswith("clkbuf_leaf"):
                stage = "leaf"
                cell, pins = instances.get(name, ("", {}))
                for pin, nets in pins.items():
                    if directions.get(cell, {}).get(pin) == "output":
                        tree_registers[tree] += sum(len(clock_net_sinks.get(out, [])) for out in nets)
                        tree_macros[tree] += sum(len(macro_clock_sinks.get(out, [])) for out in nets)
            elif name.startswith("clkbuf_0_"):
                stage = "root"
            else:
                stage = "branch"
            clock_rows[tree][stage] += float(row["total_w"])
        else:
            clock_rows["Clock gates, muxes, delays and ports"]["other"] += float(row["total_w"])
    tree_rows = []
    for key in sorted(clock_rows, key=lambda key: -sum(clock_rows[key].values())):
        values = clock_rows[key]
        tree_rows.append([key, tree_registers.get(key, ""), tree_macros.get(key, ""), milliwatts(values["root"]), milliwatts(values["branch"]),
                          milliwatts(values["leaf"]), milliwatts(sum(values.values()))])
    stages = collections.Counter()
    for values in clock_rows.values():
        stages.update(values)
    tree_rows.append(["Total", sum(tree_registers.values()), sum(tree_macros.values()), milliwatts(stages["root"]), milliwatts(stages["branch"]),
                      milliwatts(stages["leaf"]), milliwatts(totals["clock"])])
    write(arguments.out, "clock_network.rst", rst_table(
        "Clock network",
        ["Part", "Registers", "Macro clock pins", "Root (mW)", "Branches (mW)", "Leaves (mW)", "Total (mW)"], tree_rows, command))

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
    cycles, elements, variables, units = read_counts(arguments.activity)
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
    tables.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.command == "monitor":
        write_monitor(arguments)
    else:
        report(arguments)


if __name__ == "__main__":
    main()
