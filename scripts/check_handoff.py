#!/usr/bin/env python3
"""Read-back check of the hand-off views."""
import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys
import time

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
          "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# Kit views of each corner, with the voltage and temperature the model must
# carry and the wire capacitance of its SPEF against the typical one
CORNERS = {
    "slow_1p08V_125C": {"cells": "slow_1p08V_125C", "pads": "slow_1p08V_3p0V_125C",
                        "memories": "slow_1p08V_125C", "voltage": 1.08, "temperature": 125.0,
                        "capacitance": 1.12},
    "typ_1p20V_25C": {"cells": "typ_1p20V_25C", "pads": "typ_1p2V_3p3V_25C",
                      "memories": "typ_1p20V_25C", "voltage": 1.20, "temperature": 25.0,
                      "capacitance": 1.00},
    "fast_1p32V_m40C": {"cells": "fast_1p32V_m40C", "pads": "fast_1p32V_3p6V_m40C",
                        "memories": "fast_1p32V_m55C", "voltage": 1.32, "temperature": -40.0,
                        "capacitance": 0.88},
}
TYPICAL = "typ_1p20V_25C"
CAPACITANCE_TOLERANCE = 0.01
MODES = ["func", "mbist", "capture", "shift"]

# Ports compared, each with the side the model's arcs are on
PORTS = [
    ("sym_i[0]", "in"), ("sym_q[5]", "in"), ("sym_valid", "in"),
    ("sram_dq[0]", "in"), ("sram_dq[13]", "in"),
    ("sram_addr[0]", "out"), ("sram_addr[19]", "out"), ("sram_we_n", "out"),
    ("ts_data[0]", "out"), ("ts_data[7]", "out"), ("ts_valid", "out"),
    ("spi_mosi", "in"), ("spi_miso", "out"),
]

# Cells of the GDS that the netlist leaves out
PHYSICAL_ONLY = re.compile(r"^(VIA_|sg13g2_fill_|sg13g2_Filler|sg13g2_Corner|bondpad)")

failures = []
started = time.time()


# Functional constraints of the release whose views are checked
SDC_FILE = os.path.join(PROJECT_DIR, "sdc", "func.sdc")


def report(message):
    print(f"[{time.time() - started:6.1f} s] {message}", flush=True)


def fail(message):
    failures.append(message)
    report(f"FAIL {message}")


def run_tool(command, log_path, timeout):
    """Run a tool to its end, keep its log, and return the log's text."""
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{' '.join(command)} ran past {timeout} s")
        return None
    text = result.stdout + result.stderr
    with open(log_path, "w") as handle:
        handle.write(text)
    if result.returncode != 0:
        fail(f"{' '.join(command)} ended with status {result.returncode}, log in {log_path}")
        return None
    return text


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(view_dir):
    path = os.path.join(view_dir, "manifest.json")
    if not os.path.isfile(path):
        fail(f"no manifest {path}")
        return {}
    with open(path) as handle:
        manifest = json.load(handle)
    files = {}
    for entry in manifest["files"]:
        file_path = os.path.join(view_dir, entry["file"])
        if not os.path.isfile(file_path):
            fail(f"manifest lists {entry['file']}, which is missing")
        elif sha256(file_path) != entry["sha256"]:
            fail(f"{entry['file']} does not match its SHA-256 in the manifest")
        else:
            files[entry["file"]] = file_path
    report(f"manifest: {len(files)} of {len(manifest['files'])} files match, run {manifest['run']}, "
           f"commit {manifest['commit']}, layout {manifest['layout_dir']}")
    return files


def read_netlist(path):
    """Return the top's ports and the count of instances by cell."""
    ports = []
    counts = collections.Counter()
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(path) as handle:
        for line in handle:
            match = declaration.match(line)
            if match:
                name = match.group(4)
                if match.group(2) is None:
                    ports.append(name)
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    step = -1 if high >= low else 1
                    ports.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                continue
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] += 1
    return ports, counts


def check_netlists(files):
    if "chepstow.v" not in files or "chepstow_pg.v" not in files:
        fail("a netlist is missing, so the cell counts are not compared")
        return [], collections.Counter()
    ports, counts = read_netlist(files["chepstow.v"])
    pg_ports, pg_counts = read_netlist(files["chepstow_pg.v"])
    report(f"netlist: {len(ports)} ports, {sum(counts.values())} cells of {len(counts)} kinds")
    supply_ports = sorted(set(pg_ports) - set(ports))
    if pg_counts != counts:
        fail("the netlists with and without supply pins hold different cells")
    if not supply_ports:
        fail("the netlist with supply pins has no supply ports")
    report(f"netlist with supply pins: {sum(pg_counts.values())} cells, supply ports {' '.join(supply_ports)}")
    return ports, counts


def check_gds(files, counts):
    if "chepstow.gds" not in files:
        fail("the GDS is missing, so the cell counts are not compared")
        return None
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(files["chepstow.gds"])
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "chepstow":
        fail(f"the GDS's top cells are {[cell.name for cell in tops]}, not chepstow alone")
        return None
    top = tops[0]
    gds_counts = collections.Counter()
    for inst in top.each_inst():
        gds_counts[inst.cell.name] += inst.size()
    logic_counts = collections.Counter({name: count for name, count in gds_counts.items()
                                        if not PHYSICAL_ONLY.match(name)})
    physical = sum(gds_counts.values()) - sum(logic_counts.values())
    report(f"GDS: {sum(logic_counts.values())} cells of {len(logic_counts)} kinds beside "
           f"{physical} fill, via and pad-ring cells")
    differences = []
    for name in sorted(set(logic_counts) | set(counts)):
        if logic_counts[name] != counts[name]:
            differences.append(f"{name} {counts[name]} in the netlist, {logic_counts[name]} in the GDS")
    if differences:
        fail(f"{len(differences)} cell kinds differ between netlist and GDS: {'; '.join(differences[:5])}")
    else:
        report("GDS: every cell kind has the netlist's count")
    box = top.dbbox()
    return box.width(), box.height()


def check_abstract(files, work_dir, ports, gds_size):
    if "chepstow.lef" not in files:
        fail("the abstract is missing")
        return
    script = os.path.join(work_dir, "abstract.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_lef {TECH_LEF}\n")
        handle.write(f"read_lef {files['chepstow.lef']}\n")
        handle.write("set master [[ord::get_db] findMaster chepstow]\n")
        handle.write("if {$master eq \"NULL\"} { puts \"Error: no macro chepstow\"; exit 1 }\n")
        handle.write("set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]\n")
        handle.write("puts \"size [expr {[$master getWidth] / $scale}] [expr {[$master getHeight] / $scale}]\"\n")
        handle.write("foreach mterm [$master getMTerms] {\n")
        handle.write("  puts \"pin [$mterm getName] [$mterm getSigType] [llength [$mterm getMPins]]\"\n")
        handle.write("}\n")
    text = run_tool(["openroad", "-no_init", "-no_splash", "-exit", script],
                    os.path.join(work_dir, "abstract.log"), 300)
    if text is None:
        return
    size = re.search(r"^size (\S+) (\S+)$", text, re.M)
    pins = re.findall(r"^pin (\S+) (\S+) (\d+)$", text, re.M)
    if not size:
        fail("the timer read no size from the abstract")
        return
    width, height = float(size.group(1)), float(size.group(2))
    signal_pins = {name for name, kind, shapes in pins if kind == "SIGNAL"}
    supply_pins = sorted(name for name, kind, shapes in pins if kind in ("POWER", "GROUND"))
    empty_pins = [name for name, kind, shapes in pins if int(shapes) == 0]
    report(f"abstract: {width:.2f} x {height:.2f} um, {len(signal_pins)} signal pins, supply pins {' '.join(supply_pins)}")
    if gds_size and (abs(width - gds_size[0]) > 0.01 or abs(height - gds_size[1]) > 0.01):
        fail(f"the abstract is {width} x {height} um and the GDS {gds_size[0]} x {gds_size[1]} um")
    if signal_pins != set(ports):
        fail(f"abstract and netlist ports differ: {sorted(signal_pins ^ set(ports))[:8]}")
    if empty_pins:
        fail(f"abstract pins without shapes: {empty_pins[:8]}")


def check_constraints(files, work_dir):
    libs = corner_libs("slow_1p08V_125C")
    missing = [mode for mode in MODES if f"chepstow_{mode}.sdc" not in files]
    if missing or "chepstow.v" not in files:
        fail(f"constraints not read back, missing views ({' '.join(missing)})")
        return
    script = os.path.join(work_dir, "constraints.tcl")
    with open(script, "w") as handle:
        for lib in libs:
            handle.write(f"read_liberty {lib}\n")
        handle.write(f"read_verilog {files['chepstow.v']}\nlink_design chepstow\n")
        for mode in MODES:
            handle.write(f"puts \"mode {mode}\"\nread_sdc -mode {mode} {files[f'chepstow_{mode}.sdc']}\n")
    text = run_tool(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                    os.path.join(work_dir, "constraints.log"), 300)
    if text is None:
        return
    for mode, block in re.findall(r"^mode (\w+)\n(.*?)(?=^mode |\Z)", text, re.M | re.S):
        problems = [line for line in block.splitlines() if re.search(r"Error|Warning", line)]
        if problems:
            fail(f"chepstow_{mode}.sdc reads with {len(problems)} messages, first: {problems[0]}")
        else:
            report(f"constraints: chepstow_{mode}.sdc reads cleanly")


def read_spef_capacitance(path):
    """Return the total capacitance of each net of a SPEF file, in pF."""
    units = {"PF": 1.0, "FF": 1e-3}
    unit = None
    names = {}
    totals = {}
    in_name_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) < 3 or fields[2].upper() not in units:
                    return None, f"unreadable line {line.strip()}"
                unit = float(fields[1]) * units[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_name_map = True
            elif line.startswith("*D_NET"):
                in_name_map = False
                fields = line.split()
                if len(fields) < 3:
                    return None, f"unreadable line {line.strip()}"
                totals[names.get(fields[1], fields[1])] = float(fields[2])
            elif in_name_map and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                elif fields:
                    in_name_map = False
    if unit is None:
        return None, "no *C_UNIT line"
    if not totals:
        return None, "no *D_NET line"
    return {name: value * unit for name, value in totals.items()}, None


def check_parasitics(files):
    """Compare the wire capacitance of the corners' SPEF files."""
    names = {corner: f"chepstow_{corner}.spef" for corner in CORNERS}
    missing = [name for name in names.values() if name not in files]
    if missing:
        fail(f"parasitics missing ({' '.join(missing)}), so the corners' RC is not compared")
        return
    hashes = {}
    for name in names.values():
        digest = sha256(files[name])
        if digest in hashes:
            fail(f"{name} and {hashes[digest]} are the same file")
        hashes[digest] = name

    capacitance = {}
    for corner, name in names.items():
        totals, problem = read_spef_capacitance(files[name])
        if totals is None:
            fail(f"{name}: {problem}")
            return
        capacitance[corner] = totals
    nets = set(capacitance[TYPICAL])
    for corner, totals in capacitance.items():
        if set(totals) != nets:
            fail(f"{names[corner]} has {len(totals)} nets and {names[TYPICAL]} {len(nets)}, "
                 f"{len(set(totals) ^ nets)} of them not in both")
    common = nets.intersection(*capacitance.values())
    typical_sum = sum(capacitance[TYPICAL][net] for net in common)
    for corner, totals in capacitance.items():
        total = sum(totals[net] for net in common)
        ratio = total / typical_sum if typical_sum else 0.0
        expected = CORNERS[corner]["capacitance"] / CORNERS[TYPICAL]["capacitance"]
        report(f"parasitics: {names[corner]}, {len(totals)} nets, {total:.3f} pF in all, "
               f"{ratio:.4f} of typical")
        if abs(ratio - expected) > CAPACITANCE_TOLERANCE:
            fail(f"{names[corner]} holds {ratio:.4f} of the typical wire capacitance, not {expected:.2f}")
    if common:
        net = max(common, key=lambda name: capacitance[TYPICAL][name])
        values = ", ".join(f"{corner} {capacitance[corner][net]:.4f}" for corner in CORNERS)
        report(f"parasitics: net {net} has {values} pF")


def corner_libs(corner):
    views = CORNERS[corner]
    libs = [os.path.join(KIT_DIR, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{views['cells']}.lib"),
            os.path.join(KIT_DIR, "sg13g2_io", "lib", f"sg13g2_io_{views['pads']}.lib")]
    libs += [os.path.join(KIT_DIR, "sg13g2_sram", "lib", f"{macro}_{views['memories']}.lib") for macro in MACROS]
    return libs


def write_wrapper(path, netlist):
    """Write a top that holds the model as its one cell, with the chip's ports."""
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;")
    declarations = []
    with open(netlist) as handle:
        for line in handle:
            match = declaration.match(line)
            if match:
                declarations.append((match.group(1), match.group(2) or "", match.group(3)))
            elif declarations and not line.strip().startswith(("input", "output", "inout")):
                break
    names = [name for _, _, name in declarations]
    with open(path, "w") as handle:
        handle.write(f"module chepstow_model_top ({', '.join(names)});\n")
        for kind, width, name in declarations:
            handle.write(f"  {kind} {width} {name};\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        handle.write(f"  chepstow u_chip ({connections});\nendmodule\n")


def port_arcs(view, corner, files, work_dir):
    """Time the compared ports of the flat chip or of its model at one corner."""
    script = os.path.join(work_dir, f"{view}_{corner}.tcl")
    if view == "flat":
        libs = corner_libs(corner)
        netlist = files["chepstow.v"]
        top = "chepstow"
    else:
        libs = [files[f"chepstow_{corner}.lib"]]
        netlist = os.path.join(work_dir, "model_top.v")
        top = "chepstow_model_top"
    ports = " ".join(f"{{{name}}} {side}" for name, side in PORTS)
    with open(script, "w") as handle:
        handle.write(f"set view {view}\nset libs {{{' '.join(libs)}}}\n")
        handle.write(f"set netlist {netlist}\nset top {top}\n")
        handle.write(f"set spef {files.get(f'chepstow_{corner}.spef', '')}\n")
        handle.write(f"set sdc {SDC_FILE}\n")
        handle.write(f"set ports {{{ports}}}\n")
        handle.write(f"source {os.path.join(PROJECT_DIR, 'scripts', 'handoff_arcs.tcl')}\n")
    text = run_tool(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                    os.path.join(work_dir, f"{view}_{corner}.log"), 600)
    if text is None:
        return None
    arcs = {}
    pattern = r"^arc (\S+) (setup|hold) (\S+) slack (\S+) clock (\S+) latency (\S+)$"
    for port, check, arc, slack, clock, latency in re.findall(pattern, text, re.M):
        arcs[(port, check)] = (float(arc), float(slack), clock, float(latency))
    for port, check in re.findall(r"^arc (\S+) (setup|hold) none$", text, re.M):
        arcs[(port, check)] = None
    return arcs


def read_library_header(path):
    header = {}
    with open(path) as handle:
        text = handle.read(8000)
    for key in ("library", "nom_voltage", "nom_temperature"):
        match = re.search(rf"{key}\s*(?:\(|:)\s*([^);]+)", text)
        header[key] = match.group(1).strip() if match else None
    return header


def check_corner(corner, files, work_dir, tolerance_ps):
    lib_name = f"chepstow_{corner}.lib"
    if lib_name not in files or f"chepstow_{corner}.spef" not in files:
        fail(f"{corner}: the model or the parasitics are missing")
        return []

    # Compare the model's header with its corner
    header = read_library_header(files[lib_name])
    expected = CORNERS[corner]
    try:
        voltage, temperature = float(header["nom_voltage"]), float(header["nom_temperature"])
    except (TypeError, ValueError):
        fail(f"{corner}: {lib_name} gives no nominal voltage and temperature")
        voltage, temperature = None, None
    if header["library"] != f"chepstow_{corner}":
        fail(f"{corner}: {lib_name} holds the library {header['library']}")
    if voltage is not None and (abs(voltage - expected["voltage"]) > 0.005
                                or abs(temperature - expected["temperature"]) > 0.5):
        fail(f"{corner}: {lib_name} is characterized at {voltage} V and {temperature} C")

    # Time the same ports on the flat chip and on the model
    report(f"{corner}: timing the flat chip with its parasitics")
    flat = port_arcs("flat", corner, files, work_dir)
    report(f"{corner}: timing the model")
    model = port_arcs("model", corner, files, work_dir)
    if flat is None or model is None:
        return []

    rows = []
    for port, side in PORTS:
        for check in ("setup", "hold"):
            flat_arc, model_arc = flat.get((port, check)), model.get((port, check))
            if flat_arc is None and model_arc is None:
                fail(f"{corner}: {port} {check} is timed in neither view")
                continue
            if flat_arc is None or model_arc is None:
                fail(f"{corner}: {port} {check} is timed in the {'model' if flat_arc is None else 'flat chip'} only")
                continue
            items = [(port, flat_arc[0], model_arc[0])]
            if side == "out" and (flat_arc[3] != 0.0 or model_arc[3] != 0.0):
                items.append((f"{flat_arc[2]} at {port}", flat_arc[3], model_arc[3]))
            for name, flat_value, model_value in items:
                difference = model_value - flat_value
                limit = tolerance_ps / 1000.0
                verdict = "ok" if abs(difference) <= limit else "FAIL"
                rows.append((corner, name, check, flat_value, model_value, difference, limit,
                             model_arc[1] - flat_arc[1], verdict))
                if verdict == "FAIL":
                    fail(f"{corner}: {name} {check} arc {model_value:.3f} ns in the model, "
                         f"{flat_value:.3f} ns flat")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the views and the manifest")
    parser.add_argument("--work", help="folder for the check's scripts and logs (default DIR/check)")
    parser.add_argument("--tolerance-ps", type=float, default=50.0, help="largest arc difference, in ps")
    parser.add_argument("--sdc", help="functional constraints of the layout (default sdc/func.sdc)")
    args = parser.parse_args()
    global SDC_FILE
    if args.sdc:
        SDC_FILE = os.path.abspath(args.sdc)
    if not os.path.isfile(SDC_FILE):
        fail(f"no constraints {SDC_FILE}")
        return 1
    work_dir = args.work or os.path.join(args.dir, "check")
    os.makedirs(work_dir, exist_ok=True)

    # Manifest and views
    files = check_manifest(args.dir)
    ports, counts = check_netlists(files)
    gds_size = check_gds(files, counts)
    check_abstract(files, work_dir, ports, gds_size)
    check_constraints(files, work_dir)
    check_parasitics(files)

    # Port arcs of each corner's model against flat timing
    rows = []
    if "chepstow.v" in files:
        write_wrapper(os.path.join(work_dir, "model_top.v"), files["chepstow.v"])
        for corner in CORNERS:
            rows += check_corner(corner, files, work_dir, args.tolerance_ps)
    else:
        fail("no netlist, so no port arcs are compared")

    # Model less flat, for the arc and for the slack
    print(f"{'corner':16} {'port arc':26} {'check':5} {'flat ns':>8} {'model ns':>8} "
          f"{'arc ps':>8} {'slack ps':>8}")
    for corner, name, check, flat_value, model_value, difference, limit, slack, verdict in rows:
        print(f"{corner:16} {name:26} {check:5} {flat_value:8.3f} {model_value:8.3f} "
              f"{difference * 1000:8.1f} {slack * 1000:8.1f} {verdict}")
    if rows:
        worst = max(rows, key=lambda row: abs(row[5]) / row[6])
        report(f"worst arc: {worst[0]} {worst[1]} {worst[2]}, {worst[5] * 1000:.1f} ps against {worst[6] * 1000:.1f} ps")

    if failures:
        print(f"check_handoff: FAILED, {len(failures)} faults")
        for message in failures:
            print(f"  {message}")
        return 1
    print(f"check_handoff: PASSED, {len(rows)} arcs within tolerance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
