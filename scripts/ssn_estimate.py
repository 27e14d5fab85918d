#!/usr/bin/env python3
# Output switching noise estimate
import bisect
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IO_LIBS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_io/lib"
CORNER_LIBS = {
    "typical": "sg13g2_io_typ_1p2V_3p3V_25C.lib",
    "fast": "sg13g2_io_fast_1p32V_3p6V_m40C.lib",
    "slow": "sg13g2_io_slow_1p08V_3p0V_125C.lib",
}

# Sink and source current of each drive strength, in mA, at the NOM and FAST
# corners, from the IHP SG13G2 I/O library documentation, drive strength
# simulation, tables "Sink current" and "Source current".
SINK_MA = {4: {"typical": 4.0, "fast": 6.1}, 16: {"typical": 16.0, "fast": 24.5}, 30: {"typical": 30.0, "fast": 46.0}}
SOURCE_MA = {4: {"typical": 4.0, "fast": 6.4}, 16: {"typical": 16.0, "fast": 25.5}, 30: {"typical": 30.0, "fast": 47.8}}

# Assumptions
BOND_WIRE_NH = 2.0
BOARD_LOAD_PF = 10.0
CORE_SLEW_NS = 0.2

# The limit is the noise margin of 3.3 V LVCMOS (VOL 0.4 V against VIL 0.8 V,
# and VOH 2.4 V against VIH 2.0 V, JEDEC JESD8C.01). A quiet output carries
# the bounce of its own rail to the board, so the bounce must stay below it.
LIMIT_V = 0.4

# The plan put every output on 30 mA pads, with 3 IOVDD and 2 IOVSS pads.
PLAN_STRENGTH = 30
PLAN_IOVDD = 3
PLAN_IOVSS = 2

# Output budgets at the pin, in ns from the launching edge, and the time
# allowed inside the core for the clock tree, the flop and, for SPI, the
# sclk input pad.
BUDGETS = {
    "sram": (17.391 - 7.8, 1.5),
    "ts": (69.565 - 30.0, 1.5),
    "spi_miso": (100.0 - 50.0, 3.0),
}


def read_pads(path):
    """Pad cell and port group of every pad instance."""
    pads = []
    for master, name in re.findall(r"^\s*(sg13g2_IOPad\w+)\s+(u_pad_\w+)\s*\(", path.read_text(), re.M):
        port = name[len("u_pad_"):]
        group = "sram" if port.startswith("sram_") else "ts" if port.startswith("ts_") else port
        pads.append((master, port, group))
    return pads


def read_tables(path):
    """Delay and transition tables, and drive current, of each output pad."""
    text = path.read_text()
    cells = {}
    for match in re.finditer(r"cell \((sg13g2_IOPad(?:Out|InOut)\d+mA)\)", text):
        body = text[match.end():match.end() + 60000]
        pad_pin = body[body.find("pin (pad)"):]
        cell = {"drive": float(re.search(r"drive_current : ([\d.]+)", pad_pin).group(1))}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            table = pad_pin[pad_pin.find(kind + " ("):]
            slews = [float(x) for x in re.search(r'index_1 \("([^"]+)"', table).group(1).split(",")]
            loads = [float(x) for x in re.search(r'index_2 \("([^"]+)"', table).group(1).split(",")]
            rows = re.search(r"values \((.*?)\);", table, re.S).group(1)
            values = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]+)"', rows)]
            cell[kind] = (slews, loads, values)
        cells[match.group(1)] = cell
    return cells


def lookup(table, slew, load):
    """Bilinear interpolation in a Liberty table."""
    slews, loads, values = table

    def bracket(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])

    row0, row1, row_part = bracket(slews, slew)
    col0, col1, col_part = bracket(loads, load)
    low = values[row0][col0] * (1 - col_part) + values[row0][col1] * col_part
    high = values[row1][col0] * (1 - col_part) + values[row1][col1] * col_part
    return low * (1 - row_part) + high * row_part


def strength(master):
    return int(re.search(r"(\d+)mA", master).group(1))


def output_master(strength_ma, inout):
    return f"sg13g2_IOPad{'InOut' if inout else 'Out'}{strength_ma}mA"


def bounce(switching, supply_pads, currents, edge, tables):
    """Rail bounce in V: bond wires in parallel, each output ramping its current over its edge."""
    slope = 0.0
    for master in switching:
        slope += currents[strength(master)] / lookup(tables[master][edge], CORE_SLEW_NS, BOARD_LOAD_PF)
    return BOND_WIRE_NH / supply_pads * slope / 1000.0


def read_times(path):
    """Switching window of each output, in ns from the sram_clk edge at its pad.

    The forwarded clocks' own rows, against sram_clk, place the other clocks'
    outputs on that time line.
    """
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            port, clock, earliest, latest = fields[0], fields[1], float(fields[2]), float(fields[3])
        except (IndexError, ValueError):
            raise SystemExit(f"ssn: {path}:{number}: unparsed line: {line}")
        if len(fields) != 4 or latest < earliest:
            raise SystemExit(f"ssn: {path}:{number}: unparsed line: {line}")
        rows.append((port, clock, earliest, latest))
    frames = {port: earliest for port, clock, earliest, _ in rows if port.endswith("_clk") and clock == "sram_clk"}
    windows = {}
    for port, clock, earliest, latest in rows:
        if clock not in frames:
            raise SystemExit(f"ssn: {path}: no time for {clock} against sram_clk")
        windows[re.sub(r"\[(\d+)\]", r"_\1", port)] = (earliest + frames[clock], latest + frames[clock])
    return windows


def timed_bounce(switching, supply_pads, currents, edge, tables, windows):
    """Rail bounce in V with each output ramping over its edge at some time in its window.

    An output without a window (spi_miso, asynchronous) may ramp at any time.
    """
    events = []
    always = 0.0
    for master, port in switching:
        slope = currents[strength(master)] / lookup(tables[master][edge], CORE_SLEW_NS, BOARD_LOAD_PF)
        if port not in windows:
            always += slope
            continue
        earliest, latest = windows[port]
        ramp = lookup(tables[master][edge], CORE_SLEW_NS, BOARD_LOAD_PF)
        events.append((earliest, slope))
        events.append((latest + ramp, -slope))
    peak = total = 0.0
    for _, step in sorted(events, key=lambda event: (event[0], event[1])):
        total += step
        peak = max(peak, total)
    return BOND_WIRE_NH / supply_pads * (peak + always) / 1000.0


def read_edge_times(path):
    """Launching clock and switching window of each output in one mode.

    Times count from the launching edge at core_clk, as scripts/edge_times.tcl
    writes them.
    """
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            port, clock, earliest, latest = fields[0], fields[1], float(fields[2]), float(fields[3])
        except (IndexError, ValueError):
            raise SystemExit(f"ssn: {path}:{number}: unparsed line: {line}")
        if len(fields) != 4 or latest < earliest or port in rows:
            raise SystemExit(f"ssn: {path}:{number}: unparsed line: {line}")
        rows[port] = (clock, earliest, latest)
    return rows


def read_classes(path):
    """Modes and edge classes of one release."""
    try:
        table = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SystemExit(f"ssn: {path}: {error}")
    modes = table.get("mode", {})
    classes = table.get("class", [])
    if not modes or not classes:
        raise SystemExit(f"ssn: {path}: no modes or no classes")
    for name, mode in modes.items():
        for key in ("every", "asynchronous", "quiet"):
            if not isinstance(mode.get(key), list):
                raise SystemExit(f"ssn: {path}: mode {name} has no list {key}")
    for edge_class in classes:
        if not edge_class.get("name") or not edge_class.get("outputs") or not edge_class.get("modes"):
            raise SystemExit(f"ssn: {path}: a class needs a name, modes and outputs")
        unknown = [mode for mode in edge_class["modes"] if mode not in modes]
        if unknown:
            raise SystemExit(f"ssn: {path}: class {edge_class['name']} names unknown modes {', '.join(unknown)}")
    return modes, classes


def match_ports(patterns, ports, where):
    """Ports that a list of names or patterns selects, each pattern matching one at least."""
    selected = []
    for pattern in patterns:
        found = [port for port in ports if fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*[]]"))]
        if not found:
            raise SystemExit(f"ssn: {where}: {pattern} matches no output")
        selected += [port for port in found if port not in selected]
    return selected


def class_estimate(class_file, times_dir, outputs, iovss, iovdd, excepted=()):
    """Bounce at each class of core edge in each mode, at the fast corner."""
    modes, classes = read_classes(class_file)
    tables = read_tables(IO_LIBS / CORNER_LIBS["fast"])
    sink = {key: value["fast"] for key, value in SINK_MA.items()}
    source = {key: value["fast"] for key, value in SOURCE_MA.items()}
    masters = {re.sub(r"_(\d+)$", r"[\1]", port): master for master, port, _ in outputs}
    ports = sorted(masters)
    print(f"ssn: classes from {class_file}, switching times from {times_dir}")

    failed = False
    print(f"{'mode':8s} {'class':14s} {'outputs':>7s} {'IOVSS V':>8s} {'IOVDD V':>8s}")
    for mode, settings in modes.items():
        times_file = times_dir / f"edge_times_{mode}.txt"
        if not times_file.is_file():
            print(f"ssn: no switching times for {mode} mode in {times_file}")
            return True
        rows = read_edge_times(times_file)
        where = f"{class_file} mode {mode}"
        every = match_ports(settings["every"], ports, where)
        asynchronous = match_ports(settings["asynchronous"], ports, where)
        quiet = match_ports(settings["quiet"], ports, where)

        # Hold the table to every output of the mode
        mode_classes = [edge_class for edge_class in classes if mode in edge_class["modes"]]
        covered = set(every) | set(quiet)
        for edge_class in mode_classes:
            covered |= set(match_ports(edge_class["outputs"], ports, f"{class_file} class {edge_class['name']}"))
        left_out = [port for port in ports if port not in covered]
        if left_out:
            print(f"ssn: {mode} mode: no class switches {', '.join(left_out)}")
            return True
        timed_quiet = [port for port in quiet if port in rows]
        if timed_quiet:
            print(f"ssn: {mode} mode: the layout times {len(timed_quiet)} outputs that the table takes as quiet "
                  f"({timed_quiet[0]} and others), and they are left out")

        for edge_class in mode_classes:
            switching = match_ports(edge_class["outputs"], ports, f"{class_file} class {edge_class['name']}")
            switching += [port for port in every if port not in switching]
            switching = [port for port in switching if port not in quiet]

            # Check that one edge launches the class
            windows = {}
            clocks = set()
            for port in switching:
                if port in asynchronous:
                    continue
                if port not in rows:
                    print(f"ssn: {times_file} has no time for {port}")
                    return True
                clock, earliest, latest = rows[port]
                clocks.add(clock)
                windows[re.sub(r"\[(\d+)\]", r"_\1", port)] = (earliest, latest)
            if len(clocks) > 1:
                print(f"ssn: {mode} {edge_class['name']}: launched by {', '.join(sorted(clocks))}, not one edge")
                return True

            timed = [(masters[port], re.sub(r"\[(\d+)\]", r"_\1", port)) for port in switching]
            ground = timed_bounce(timed, iovss, sink, "fall_transition", tables, windows)
            supply = timed_bounce(timed, iovdd, source, "rise_transition", tables, windows)
            verdict = ""
            if edge_class["name"] in excepted:
                verdict = "not judged"
            elif max(ground, supply) > LIMIT_V:
                verdict = f"over {LIMIT_V} V"
                failed = True
            print(f"{mode:8s} {edge_class['name']:14s} {len(switching):7d} {ground:8.2f} {supply:8.2f} {verdict}")
    return failed


def main():
    failed = False
    arguments = sys.argv[1:]
    times_file = None
    class_file = times_dir = None

    # Leave out of the verdict each class given with --except NAME
    excepted = []
    while "--except" in arguments:
        index = arguments.index("--except")
        if index + 1 >= len(arguments):
            print("ssn: --except needs a class name")
            return 1
        excepted.append(arguments[index + 1])
        del arguments[index:index + 2]
    if "--classes" in arguments:
        index = arguments.index("--classes")
        if index + 1 >= len(arguments) or "--edge-times" not in arguments:
            print("ssn: --classes needs a class table and --edge-times a folder")
            return 1
        class_file = Path(arguments[index + 1])
        del arguments[index:index + 2]
        index = arguments.index("--edge-times")
        if index + 1 >= len(arguments):
            print("ssn: --edge-times needs a folder")
            return 1
        times_dir = Path(arguments[index + 1])
        del arguments[index:index + 2]
    if "--times" in arguments:
        index = arguments.index("--times")
        if index + 1 >= len(arguments):
            print("ssn: --times needs a file")
            return 1
        times_file = Path(arguments[index + 1])
        del arguments[index:index + 2]
    pad_file = Path(arguments[0]) if arguments else ROOT / "rtl" / "chepstow.sv"
    pads = read_pads(pad_file)
    if not pads:
        print(f"ssn: no pads found in {pad_file}")
        return 1
    iovss = sum(1 for master, _, _ in pads if master == "sg13g2_IOPadIOVss")
    iovdd = sum(1 for master, _, _ in pads if master == "sg13g2_IOPadIOVdd")
    outputs = [(master, port, group) for master, port, group in pads if re.match(r"sg13g2_IOPad(Out|InOut)", master)]
    print(f"ssn: {len(pads)} pads, {len(outputs)} outputs, {iovdd} IOVDD, {iovss} IOVSS")

    # Bounce by edge class
    if class_file is not None:
        if not class_file.is_file() or not times_dir.is_dir():
            print(f"ssn: no class table {class_file} or no folder {times_dir}")
            return 1
        if excepted:
            names = {edge_class["name"] for edge_class in read_classes(class_file)[1]}
            unknown = [name for name in excepted if name not in names]
            if unknown:
                print(f"ssn: no class {', '.join(unknown)} in {class_file}")
                return 1
            print(f"ssn: the verdict leaves out {', '.join(excepted)}")
        failed = class_estimate(class_file, times_dir, outputs, iovss, iovdd, excepted)
        print("ssn: FAIL" if failed else "ssn: PASS")
        return 1 if failed else 0

    tables = {corner: read_tables(IO_LIBS / name) for corner, name in CORNER_LIBS.items()}
    for master, cell in tables["typical"].items():
        if cell["drive"] != SINK_MA[strength(master)]["typical"]:
            print(f"ssn: {master} drives {cell['drive']} mA in Liberty, not the documented figure")
            failed = True

    # Worst edge
    # The core edge that raises ts_clk also raises sram_clk, so every SRAM and
    # stream output may change on it. The forwarded clocks rise, and spi_miso
    # is asynchronous and may turn either way.
    clocks = {"sram_clk", "ts_clk"}
    falling = [(master, port) for master, port, _ in outputs if port not in clocks]
    rising = [(master, port) for master, port, _ in outputs]
    print(f"ssn: worst edge has {len(falling)} outputs that may fall and {len(rising)} that may rise")

    def inout(port):
        return port.startswith("sram_dq")

    cases = {
        "plan": ([output_master(PLAN_STRENGTH, inout(port)) for _, port in falling],
                 [output_master(PLAN_STRENGTH, inout(port)) for _, port in rising], PLAN_IOVSS, PLAN_IOVDD),
        "design": ([master for master, _ in falling], [master for master, _ in rising], iovss, iovdd),
    }
    print(f"{'case':8s} {'corner':8s} {'ground V':>9s} {'supply V':>9s}")
    for name, (fall_set, rise_set, ground_pads, supply_pads) in cases.items():
        for corner in ("typical", "fast"):
            currents_sink = {key: value[corner] for key, value in SINK_MA.items()}
            currents_source = {key: value[corner] for key, value in SOURCE_MA.items()}
            ground = bounce(fall_set, ground_pads, currents_sink, "fall_transition", tables[corner])
            supply = bounce(rise_set, supply_pads, currents_source, "rise_transition", tables[corner])
            verdict = ""
            if name == "design" and max(ground, supply) > LIMIT_V:
                verdict = f"over {LIMIT_V} V"
                if corner == "fast" and times_file is not None:
                    verdict += ", if every output switched at once"
                else:
                    failed = True
            print(f"{name:8s} {corner:8s} {ground:9.2f} {supply:9.2f} {verdict}")

    # Bounce with each output at its own time
    # The layout's switching times at the fast corner replace the worst edge
    # there, so outputs that switch at least one pad edge apart no longer add.
    if times_file is not None:
        if not times_file.is_file():
            print(f"ssn: no switching times in {times_file}")
            return 1
        windows = read_times(times_file)
        timed = [(master, port) for master, port, _ in outputs if port in windows or port == "spi_miso"]
        missing = [port for master, port, _ in outputs if port not in windows and port != "spi_miso"]
        if missing:
            print(f"ssn: {times_file} has no time for {', '.join(missing)}")
            return 1
        currents_sink = {key: value["fast"] for key, value in SINK_MA.items()}
        currents_source = {key: value["fast"] for key, value in SOURCE_MA.items()}
        falling_timed = [(master, port) for master, port in timed if port not in clocks]
        ground = timed_bounce(falling_timed, iovss, currents_sink, "fall_transition", tables["fast"], windows)
        supply = timed_bounce(timed, iovdd, currents_source, "rise_transition", tables["fast"], windows)
        spread = max(window[1] for window in windows.values()) - min(window[0] for window in windows.values())
        print(f"ssn: switching times from {times_file}, {len(windows)} outputs over {spread:.2f} ns")
        verdict = ""
        if max(ground, supply) > LIMIT_V:
            verdict = f"over {LIMIT_V} V"
            failed = True
        print(f"{'timed':8s} {'fast':8s} {ground:9.2f} {supply:9.2f} {verdict}")

    # Output budgets at the slow corner
    print(f"ssn: pad delay into {BOARD_LOAD_PF:g} pF at the slow corner against the output budgets")
    groups = {}
    for master, port, group in outputs:
        groups.setdefault(group, set()).add(master)
    for group, masters in sorted(groups.items()):
        available, allowance = BUDGETS[group]
        for master in sorted(masters):
            inout_pad = "InOut" in master
            for strength_ma in (4, 16, 30):
                cell = tables["slow"][output_master(strength_ma, inout_pad)]
                delay = max(lookup(cell["cell_rise"], CORE_SLEW_NS, BOARD_LOAD_PF),
                            lookup(cell["cell_fall"], CORE_SLEW_NS, BOARD_LOAD_PF))
                slack = available - allowance - delay
                used = " (placed)" if strength_ma == strength(master) else ""
                table_end = cell["cell_rise"][1][-1]
                print(f"  {group:9s} {output_master(strength_ma, inout_pad):24s} delay {delay:5.2f} ns, "
                      f"slack {slack:6.2f} ns of {available:.3f}, tables to {table_end:g} pF{used}")
                if used and slack < 0:
                    failed = True

    print("ssn: FAIL" if failed else "ssn: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
