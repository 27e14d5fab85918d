#!/usr/bin/env python3
# Hand-over results page
import argparse
import json
import re
import shlex
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "shift"]
CORNER_KINDS = ["slow", "fast"]
SHIFT_LIMIT_MV = 24.0
ACTIVITY_SCALE = 1.25
BOUNCE_LIMIT_V = 0.4

# Releases
# Release 1.1 judges bounce by class of core edge and adds the dead time on
# the SRAM bus, so its page needs those two tables and no worst-edge table.
# Releases 2.0 to 2.2 keep release 1.1's checks under their own names.
RELEASES = {
    "1.0": {
        "design": "chepstow",
        "about": "",
        "checks": ["scan_shift", "mbist_netlist", "shift_ir_drop", "ssn_estimate"],
        "bounce": "worst edge",
    },
    "1.1": {
        "design": "chepstow_eco",
        "about": ", a functional ECO of release 1.0 that was placed and routed on release 1.0's layout",
        "checks": ["scan_shift", "mbist_netlist", "shift_ir_drop", "dead_time", "ssn_estimate"],
        "bounce": "classes",
    },
    "2.0": {
        "design": "chepstow",
        "about": ", release 1.1's function with functional clock gates, laid out anew on release 1.1's outline",
        "checks": ["scan_shift", "mbist_netlist", "shift_ir_drop", "dead_time", "ssn_estimate"],
        "bounce": "classes",
    },
    "2.1": {
        "design": "chepstow",
        "about": ", release 2.0 with a discarded block's descrambler place and the pins' datapath reset mended, laid out anew on release 2.0's outline",
        "checks": ["scan_shift", "mbist_netlist", "shift_ir_drop", "dead_time", "ssn_estimate"],
        "bounce": "classes",
    },
    "2.2": {
        "design": "chepstow",
        "about": ", release 2.1 with the stream counters' reset mended, laid out anew on release 2.1's outline",
        "checks": ["scan_shift", "mbist_netlist", "shift_ir_drop", "dead_time", "ssn_estimate"],
        "bounce": "classes",
    },
}

# Inputs that must be refused, shown in the page's last section
# Each must be refused with the message given, so that a case that breaks
# for some other reason is not taken as a pass.
BAD_CASES = [
    ("a figure missing from the report", ROOT / "tests/cases/handover_missing_figure", "1.0", "",
     "report: no figure hold_slack_shift_fast_*_ns"),
    ("a summary line that does not parse", ROOT / "tests/cases/handover_unparsed_line", "1.0", "",
     "log: unparsed scan line: "),
    ("a bounce class line that does not parse", ROOT / "tests/cases/handover_garbled_class", "1.1", "eco_",
     "log: unparsed bounce class line: "),
    ("a log without the dead time check", ROOT / "tests/cases/handover_missing_dead_time", "1.1", "eco_",
     "log: no complete block for check eco_dead_time"),
    ("a log in which the two releases' checks are interleaved", ROOT / "tests/cases/handover_interleaved_checks",
     "1.1", "eco_", "log: the block of check eco_shift_ir_drop holds lines of check shift_ir_drop"),
]

IR_ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \((-?[\d.]+), (-?[\d.]+)\)$")
SLACK_ITEM = re.compile(r"^(-?[\d.]+) ns \(at least (-?[\d.]+)\), (\S+) to (\S+)")
POWER_ITEM = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)$")
CORNER_NAME = re.compile(r"^(slow|typ|fast)_(\d+)p(\d+)V_(m?)(\d+)C$")
CHECK_LINE = re.compile(r"^check (\w+): (.*)$")
CHAIN_LINE = re.compile(r"^chain (\d+): length (\d+), pattern out after (\d+) shift cycles: (PASS|FAIL)$")
MBIST_DONE = re.compile(r"^mbist: done in about (\d+) us, fail bit ([01]), MBIST_FAIL (0x[0-9a-fA-F]{4}), expected (0x[0-9a-fA-F]{4})$")
RAIL_LINE = re.compile(r"^shift_ir: (\w+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\S+) \((-?\d+), (-?\d+)\) um$")
SSN_LINE = re.compile(r"^(plan|design)\s+(typical|fast)\s+([\d.]+)\s+([\d.]+)\s*(.*)$")
CLASS_HEADER = re.compile(r"^mode\s+class\s+outputs\s+IOVSS V\s+IOVDD V$")
CLASS_LINE = re.compile(rf"^(\w+) +(\w+(?: \w+)*) +(\d+) +(\d+\.\d\d) +(\d+\.\d\d)\s*(over {re.escape(str(BOUNCE_LIMIT_V))} V)?\s*$")
DEAD_HEADER = re.compile(r"^corner\s+read to write\s+write to read$")
DEAD_LINE = re.compile(r"^(slow|fast) +(-?\d+\.\d+) ns +(-?\d+\.\d+) ns\s*(.*?)\s*$")
DEAD_NOTES = {f"{way} {what}" for way in ("read to write", "write to read") for what in ("overlaps", "short")}


class Inputs:
    """Figures read from one run, with every problem found on the way."""

    def __init__(self):
        self.problems = []

    def need(self, value, message):
        if value is None:
            self.problems.append(message)
        return value


def read_report(path, inputs, release):
    report = json.loads(Path(path).read_text())
    checks = report.get("checks", {})
    figures = report.get("figures", {})
    result = {
        "name": inputs.need(report.get("name"), "report: no name"),
        "version": inputs.need(report.get("version"), "report: no version"),
        "verdict": inputs.need(report.get("verdict"), "report: no verdict"),
        "files": report.get("inputs", {}),
    }

    # Refuse a report of the other release
    design = RELEASES[release]["design"]
    if result["name"] is not None and result["name"] != design:
        inputs.problems.append(f"report: made for {result['name']}, but release {release} is signed off as {design}")

    # Read the static drop of every analysed rail
    rails = []
    for item in checks.get("ir", {}).get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = IR_ITEM.match(item.get("text", ""))
        if not match:
            inputs.problems.append(f"report: unparsed ir item {item.get('name')}: {item.get('text')}")
            continue
        rails.append({
            "rail": item["name"][len("drop/"):], "status": item.get("status", ""),
            "percent": float(match.group(1)), "limit_percent": float(match.group(2)),
            "mv": float(match.group(3)), "where": match.group(4),
            "x": float(match.group(5)), "y": float(match.group(6)),
        })
    for rail in ("VDD", "VSS"):
        if not any(entry["rail"] == rail for entry in rails):
            inputs.problems.append(f"report: no ir item drop/{rail}")
    result["rails"] = rails
    result["ir_notes"] = checks.get("ir", {}).get("notes", [])
    unanalysed = []
    for note in result["ir_notes"]:
        match = re.match(r"^not analysed, since (.*): (.*)$", note)
        if match:
            unanalysed = [(name.strip(), match.group(1)) for name in match.group(2).split(",")]
    result["unanalysed"] = unanalysed

    # Read the power that the drop was solved at
    power = None
    for item in checks.get("power", {}).get("items", []):
        if item.get("name") == "total":
            match = POWER_ITEM.match(item.get("text", ""))
            if not match:
                inputs.problems.append(f"report: unparsed power item: {item.get('text')}")
                continue
            power = {"mw": float(match.group(1)), "workload": match.group(2),
                     "mode": match.group(3), "corner": match.group(4)}
    result["power"] = inputs.need(power, "report: no power item total")

    # Read hold slack by mode and corner
    items = {item.get("name"): item for item in checks.get("slack", {}).get("items", [])}
    holds = []
    for mode in MODES:
        for kind in CORNER_KINDS:
            keys = sorted(key for key in figures if re.fullmatch(rf"hold_slack_{mode}_{kind}_\w+_ns", key))
            if not keys:
                inputs.problems.append(f"report: no figure hold_slack_{mode}_{kind}_*_ns")
                continue
            for key in keys:
                corner = key[len(f"hold_slack_{mode}_"):-len("_ns")]
                entry = {"mode": mode, "corner": corner, "slack": float(figures[key])}
                for part in ("hold", "output_hold"):
                    item = items.get(f"{part}/{mode}/{corner}")
                    if item is None:
                        inputs.problems.append(f"report: no slack item {part}/{mode}/{corner}")
                        continue
                    match = SLACK_ITEM.match(item.get("text", ""))
                    if not match:
                        inputs.problems.append(f"report: unparsed slack item {part}/{mode}/{corner}: {item.get('text')}")
                        continue
                    entry[part] = {"slack": float(match.group(1)), "limit": float(match.group(2)),
                                   "from": match.group(3), "to": match.group(4), "status": item.get("status", "")}
                holds.append(entry)
    result["holds"] = holds
    return result


def blocks_of(path, inputs, prefix, required):
    """Lines of each project check, from its command line to its verdict.

    Only checks whose names begin with the prefix are read, and they are kept
    under the name without it.
    """
    blocks = {}
    current = None
    for line in Path(path).read_text(errors="replace").splitlines():
        match = CHECK_LINE.match(line)

        # Refuse a block into which another check printed
        if match and current and match.group(1) != prefix + current[0]:
            inputs.problems.append(f"log: the block of check {prefix}{current[0]} holds lines of check "
                                   f"{match.group(1)}, so the log interleaves checks that ran side by side")
        if match and match.group(1).startswith(prefix):
            name, rest = match.group(1)[len(prefix):], match.group(2)
            if rest.startswith(("PASS", "FAIL")):
                if current and current[0] == name:
                    blocks[name] = {"command": current[1], "lines": current[2], "verdict": rest}
                    current = None
                continue
            current = (name, rest, [])
            continue
        if current:
            current[2].append(line)
    for name in required:
        if name not in blocks:
            inputs.problems.append(f"log: no complete block for check {prefix}{name}")
    return blocks


def shown_path(text):
    """Path as the page shows it, from the repository root where it lies inside."""
    for root in (f"{ROOT}/", f"{Path.cwd()}/"):
        if text.startswith(root):
            return text[len(root):]
    return text


def read_classes(path, inputs):
    """Mode and class of every row that the bounce table must have."""
    where = Path(path) if Path(path).is_absolute() else ROOT / path
    try:
        table = tomllib.loads(where.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        inputs.problems.append(f"log: bounce classes unreadable: {error}")
        return None
    return [(mode, entry.get("name")) for mode in table.get("mode", {})
            for entry in table.get("class", []) if mode in entry.get("modes", [])]


def read_checks(path, inputs, release, prefix):
    blocks = blocks_of(path, inputs, prefix, RELEASES[release]["checks"])
    result = {"blocks": blocks}

    # Read the scan shift summary
    scan = blocks.get("scan_shift")
    if scan:
        chains = []
        summary = []
        for line in scan["lines"]:
            if line.startswith("chain "):
                match = CHAIN_LINE.match(line)
                if not match:
                    inputs.problems.append(f"log: unparsed scan line: {line}")
                    continue
                chains.append({"chain": int(match.group(1)), "length": int(match.group(2)),
                               "out_after": int(match.group(3)), "result": match.group(4)})
                summary.append(line)
            elif line.startswith("scan: all ") or line.startswith("SCAN SHIFT "):
                summary.append(line)
        netlist = next((line[len("scan: "):].split(",")[0] for line in scan["lines"] if line.startswith("scan: ") and ", chains from " in line), None)
        if len(chains) != 8 or sorted(chain["chain"] for chain in chains) != list(range(8)):
            inputs.problems.append(f"log: scan shift gives {len(chains)} chain lines, not chains 0 to 7")
        if not any(line.startswith("SCAN SHIFT ") for line in summary):
            inputs.problems.append("log: no SCAN SHIFT verdict")
        result["scan"] = {"chains": chains, "summary": summary + [f"check {prefix}scan_shift: {scan['verdict']}"],
                          "netlist": inputs.need(netlist and shown_path(netlist), "log: scan shift names no netlist")}

    # Read the MBIST summary
    mbist = blocks.get("mbist_netlist")
    if mbist:
        done = None
        summary = []
        netlist = None
        macros = None
        for line in mbist["lines"]:
            if line.startswith("mbist: done"):
                match = MBIST_DONE.match(line)
                if not match:
                    inputs.problems.append(f"log: unparsed MBIST line: {line}")
                    continue
                done = {"us": int(match.group(1)), "fail_bit": match.group(2),
                        "fail": match.group(3), "expected": match.group(4)}
                summary.append(line)
            elif re.match(r"^mbist: \d+ macros: ", line):
                macros = int(line.split()[1])
                summary.append(line)
            elif line.startswith("mbist: result") or line.startswith("MBIST NETLIST "):
                summary.append(line)
            elif netlist is None and re.match(r"^mbist: \S+\.v$", line):
                netlist = line[len("mbist: "):]
        if not any(line.startswith("MBIST NETLIST ") for line in summary):
            inputs.problems.append("log: no MBIST NETLIST verdict")
        result["mbist"] = {"done": inputs.need(done, "log: no MBIST done line"),
                           "macros": inputs.need(macros, "log: no MBIST macro count"),
                           "netlist": inputs.need(netlist and shown_path(netlist), "log: MBIST names no netlist"),
                           "summary": summary + [f"check {prefix}mbist_netlist: {mbist['verdict']}"]}

    # Read the shift IR drop
    shift = blocks.get("shift_ir_drop")
    if shift:
        rails = []
        power = None
        feeds = []
        in_table = False
        for line in shift["lines"]:
            match = re.search(r"shift_ir: (\w+) fed at (\d+) straps, (\d+) supply pads reach none", line)
            if match:
                feeds.append((match.group(1), int(match.group(2)), int(match.group(3))))
            if not line.startswith("shift_ir: "):
                continue
            if line.startswith("shift_ir: rail "):
                in_table = True
                continue
            if in_table and re.match(r"^shift_ir: \d+ s on ", line):
                in_table = False
                continue
            if in_table:
                match = RAIL_LINE.match(line)
                if not match:
                    inputs.problems.append(f"log: unparsed shift IR line: {line}")
                    continue
                rails.append({"rail": match.group(1), "mv": float(match.group(2)), "scaled_mv": float(match.group(3)),
                              "limit_mv": float(match.group(4)), "where": match.group(5),
                              "x": int(match.group(6)), "y": int(match.group(7))})
                continue
            match = re.match(r"^shift_ir: power at the simulated activity ([\d.]+) mW", line)
            if match:
                power = float(match.group(1))
        for rail in ("VDD", "VSS"):
            if not any(entry["rail"] == rail for entry in rails):
                inputs.problems.append(f"log: no shift IR line for {rail}")
        verdict = next((line for line in shift["lines"] if line.startswith("SHIFT IR DROP ")), None)
        result["shift_ir"] = {"rails": rails, "feeds": feeds,
                              "power_mw": inputs.need(power, "log: no shift power line"),
                              "verdict": inputs.need(verdict, "log: no SHIFT IR DROP verdict")}

    # Read the SRAM bus dead time
    dead = blocks.get("dead_time")
    if dead:
        corners = {}
        layout = gap = None
        verdict = None
        in_table = False
        for line in dead["lines"]:
            match = re.match(r"^dead_time: (\S+), (\d+) gap cycles? between turnaround and write$", line)
            if match:
                layout, gap = shown_path(match.group(1)), int(match.group(2))
                continue
            if DEAD_HEADER.match(line):
                in_table = True
                continue
            match = re.match(r"^dead_time: (PASS|FAIL) against ([\d.]+) ns$", line)
            if match:
                verdict = {"result": match.group(1), "limit": float(match.group(2))}
                in_table = False
                continue
            if not in_table:
                continue
            match = DEAD_LINE.match(line)
            notes = match.group(4).split(", ") if match and match.group(4) else []
            if not match or any(note not in DEAD_NOTES for note in notes):
                inputs.problems.append(f"log: unparsed dead time line: {line}")
                continue
            if match.group(1) in corners:
                inputs.problems.append(f"log: dead time given twice for the {match.group(1)} corner")
                continue
            corners[match.group(1)] = {"read_to_write": float(match.group(2)), "write_to_read": float(match.group(3)),
                                       "notes": notes}
        for corner in CORNER_KINDS:
            if corner not in corners:
                inputs.problems.append(f"log: no dead time line for the {corner} corner")
        result["dead_time"] = {"corners": corners, "block": dead["verdict"], "layout": layout,
                               "gap": inputs.need(gap, "log: no dead time gap cycle line"),
                               "verdict": inputs.need(verdict, "log: no dead_time verdict")}

    # Read the I/O ground bounce estimate
    ssn = blocks.get("ssn_estimate")
    if ssn and RELEASES[release]["bounce"] == "classes":
        rows = []
        notes = []
        named = classes = None
        result_line = None
        in_table = False
        for line in ssn["lines"]:
            match = re.match(r"^ssn: classes from (\S+), switching times from (\S+)$", line)
            if match:
                named = match.group(1)
                classes = read_classes(named, inputs)
                continue
            if CLASS_HEADER.match(line):
                in_table = True
                continue
            if re.match(r"^ssn: (PASS|FAIL)$", line):
                result_line = line
                in_table = False
                continue
            if not in_table:
                continue
            if re.match(r"^ssn: \w+ mode: the layout times \d+ outputs that the table takes as quiet ", line):
                notes.append(line[len("ssn: "):])
                continue
            match = CLASS_LINE.match(line)
            if not match:
                inputs.problems.append(f"log: unparsed bounce class line: {line}")
                continue
            rows.append({"mode": match.group(1), "class": match.group(2), "outputs": int(match.group(3)),
                         "ground": float(match.group(4)), "supply": float(match.group(5)),
                         "over": bool(match.group(6))})

        # Hold the rows to the class table, one row a class and mode
        seen = [(row["mode"], row["class"]) for row in rows]
        if named is None:
            inputs.problems.append("log: no bounce class table named")
        elif classes is not None:
            for mode, name in classes:
                if seen.count((mode, name)) != 1:
                    inputs.problems.append(f"log: {seen.count((mode, name))} bounce lines for {mode} {name}, not one")
            for mode, name in seen:
                if (mode, name) not in classes:
                    inputs.problems.append(f"log: bounce line for {mode} {name}, which the class table lacks")
        pads = next((line for line in ssn["lines"] if re.match(r"^ssn: \d+ pads, ", line)), None)
        result["ssn"] = {"rows": rows, "notes": notes, "verdict": ssn["verdict"], "classes": named,
                         "result": inputs.need(result_line, "log: no ssn verdict"),
                         "pads": inputs.need(pads, "log: no ssn pad count line")}
    elif ssn:
        cases = []
        in_table = False
        for line in ssn["lines"]:
            if line.startswith("case "):
                in_table = True
                continue
            if in_table and line.startswith("ssn: "):
                in_table = False
            if in_table and re.match(r"^(plan|design)\b", line):
                match = SSN_LINE.match(line)
                if not match:
                    inputs.problems.append(f"log: unparsed bounce line: {line}")
                    continue
                cases.append({"case": match.group(1), "corner": match.group(2), "ground": float(match.group(3)),
                              "supply": float(match.group(4)), "note": match.group(5).strip()})
        for corner in ("typical", "fast"):
            if not any(entry["case"] == "design" and entry["corner"] == corner for entry in cases):
                inputs.problems.append(f"log: no bounce line for the design at {corner}")
        pads = next((line for line in ssn["lines"] if re.match(r"^ssn: \d+ pads, ", line)), None)
        result["ssn"] = {"cases": cases, "verdict": ssn["verdict"],
                         "pads": inputs.need(pads, "log: no ssn pad count line")}
    return result


def read_run(report_path, checks_path, release, prefix):
    inputs = Inputs()
    report = None
    checks = None
    try:
        report = read_report(report_path, inputs, release)
    except (OSError, ValueError) as error:
        inputs.problems.append(f"report: {error}")
    try:
        checks = read_checks(checks_path, inputs, release, prefix)
    except OSError as error:
        inputs.problems.append(f"log: {error}")
    return report, checks, inputs.problems


def corner_label(corner):
    match = CORNER_NAME.match(corner)
    if not match:
        return corner
    kind, whole, fraction, minus, degrees = match.groups()
    name = {"slow": "slow", "typ": "typical", "fast": "fast"}[kind]
    return f"{name} ({whole}.{fraction} V, {'-' if minus else ''}{degrees} C)"


def table(lines, caption, header, rows, widths=None):
    lines.append(f".. list-table:: {caption}")
    lines.append("   :header-rows: 1")
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell)
            lines.append(f"   {'* -' if index == 0 else '  -'} {text}".rstrip())
    lines.append("")


def write_page(path, report, checks, run, commit, command, refusals, release, checks_from):
    lines = []
    lines.append(f".. Generated by {command}")
    lines.append(".. Do not edit it by hand. Run the command again for a newer run.")
    lines.append("")
    lines.append("Chepstow-FEC hand-over results")
    lines.append("==============================")
    lines.append("")
    lines.append(f"Run {run} (commit ``{commit}``) built the ``chepstow`` GDS that these results "
                 f"belong to. Every figure below comes from that run, either from the sign-off "
                 f"command's report (version {report['version']}, verdict {report['verdict']}) or from "
                 f"the summary lines that the project's own checks printed {checks_from}.")
    lines.append("")
    lines.append(f"These are the results of release {release}{RELEASES[release]['about']}. "
                 f"The sign-off command judged it with its configuration ``{report['name']}``.")
    lines.append("")
    files = [(name, digest) for name, digest in report["files"].items()
             if name.endswith(("final.gds", "final.def", "synth/chepstow.v"))]
    if files:
        table(lines, f"Files that the results belong to, run {run}", ["File", "SHA-256"],
              [[f"``{name}``", f"``{digest}``"] for name, digest in files], [30, 70])

    # Static drop
    lines.append("Static IR drop")
    lines.append("--------------")
    lines.append("")
    power = report["power"]
    shift = checks["shift_ir"]
    lines.append(f"In the functional mode the sign-off command solves the grid at the power of the "
                 f"sustained workload ({power['mw']:.1f} mW in mode {power['mode']} at the "
                 f"{corner_label(power['corner'])} corner) and holds the drop to "
                 f"{report['rails'][0]['limit_percent']:g}% of the supply. "
                 f"The drop of a static solution is linear in the load current, so the column at "
                 f"{ACTIVITY_SCALE:g} times the power is the sign-off figure times {ACTIVITY_SCALE:g}. "
                 f"In shift the project's check solves the grid at the activity of a simulated shift "
                 f"({shift['power_mw']:.2f} mW without the pads) and scales it the same way. "
                 f"The limit at {ACTIVITY_SCALE:g} times the power is {SHIFT_LIMIT_MV:g} mV in both modes.")
    lines.append("")
    rows = []
    for entry in report["rails"]:
        rows.append([entry["rail"], "func", f"{power['mw']:.1f}", f"{entry['mv']:.2f}",
                     f"{entry['mv'] * ACTIVITY_SCALE:.2f}", f"``{entry['where']}`` ({entry['x']:.0f}, {entry['y']:.0f})",
                     f"sign-off ``ir``, {entry['status']}"])
    for entry in shift["rails"]:
        rows.append([entry["rail"], "shift", f"{shift['power_mw']:.2f}", f"{entry['mv']:.2f}",
                     f"{entry['scaled_mv']:.2f}", f"``{entry['where']}`` ({entry['x']}, {entry['y']})",
                     f"shift IR check, {shift['verdict'].split()[-1].lower()}"])
    for rail, reason in report["unanalysed"]:
        rows.append([rail, "both", "", "not analysed", "", "", f"sign-off ``ir``: not analysed, since {reason}"])
    table(lines, f"Static IR drop, run {run}",
          ["Rail", "Mode", "Power (mW)", "Drop (mV)", f"At {ACTIVITY_SCALE:g} times (mV)", "Worst at (um)", "Source"],
          rows, [8, 8, 10, 10, 12, 30, 22])
    if shift["feeds"]:
        feeds = " and ".join(f"{rail} at {straps} straps" for rail, straps, _ in shift["feeds"])
        unfed = sum(count for _, _, count in shift["feeds"])
        reach = "every supply pad reaches its grid" if unfed == 0 else f"{unfed} supply pads reach no strap"
        lines.append(f"In the shift analysis the rails are fed from the pads at their straps ({feeds}), "
                     f"and {reach}.")
        lines.append("")
    lines.append("Both analyses leave out the pads' own current, which is all that IOVDD and IOVSS carry.")
    lines.append("")

    # Hold
    lines.append("Hold slack")
    lines.append("----------")
    lines.append("")
    lines.append("Hold is timed with extracted parasitics and 5% OCV. The worst slack of a mode and corner "
                 "is the smaller of the register paths and the paths to the output pins. The limit is 0 ns.")
    lines.append("")
    rows = []
    for entry in report["holds"]:
        register = entry.get("hold", {})
        output = entry.get("output_hold", {})
        rows.append([entry["mode"], corner_label(entry["corner"]), f"{entry['slack']:.3f}",
                     f"{register.get('slack', 0):.3f}",
                     f"``{register.get('from', '')}`` to ``{register.get('to', '')}``",
                     f"{output.get('slack', 0):.3f} (``{output.get('to', '')}``)"])
    table(lines, f"Hold slack in ns, run {run}",
          ["Mode", "Corner", "Worst", "Register paths", "Worst register path", "Output pins"],
          rows, [7, 16, 8, 10, 43, 16])

    # Scan shift
    scan = checks["scan"]
    lines.append("Scan shift simulation")
    lines.append("---------------------")
    lines.append("")
    lines.append(f"The scan shift simulation runs on ``{scan['netlist']}`` of run {run}. The testbench "
                 f"shifts random bits into all eight chains with the four staggered group clocks and "
                 f"counts the shift cycles after which each output repeats its input.")
    lines.append("")
    lines.append(".. start of the chain table")
    lines.append("")
    table(lines, f"Scan chains, run {run}", ["Chain", "Length (flip-flops)", "Pattern out after (shift cycles)", "Result"],
          [[chain["chain"], f"{chain['length']:,}", f"{chain['out_after']:,}", chain["result"]] for chain in scan["chains"]])
    lines.append(".. end of the chain table")
    lines.append("")
    lines.append("The summary lines of the run are::")
    lines.append("")
    for text in scan["summary"]:
        lines.append(f"    {text}")
    lines.append("")

    # MBIST
    mbist = checks["mbist"]
    done = mbist["done"]
    lines.append("MBIST simulation")
    lines.append("----------------")
    lines.append("")
    lines.append(f"The MBIST simulation runs on ``{mbist['netlist']}`` of run {run}. It starts MBIST over "
                 f"SPI, polls ``MBIST_STATUS`` until the run is done, and reads ``MBIST_FAIL``.")
    lines.append("")
    table(lines, f"MBIST on the final netlist, run {run}",
          ["Macros", "Done after (us)", "Fail bit", "MBIST_FAIL", "Expected"],
          [[mbist["macros"], done["us"], done["fail_bit"], f"``{done['fail']}``", f"``{done['expected']}``"]])
    lines.append("The summary lines of the run are::")
    lines.append("")
    for text in mbist["summary"]:
        lines.append(f"    {text}")
    lines.append("")

    # SRAM bus dead time
    dead = checks.get("dead_time")
    if dead:
        limit = dead["verdict"]["limit"]
        lines.append("SRAM bus dead time")
        lines.append("------------------")
        lines.append("")
        lines.append(f"The dead time on ``sram_dq`` is timed on ``{dead['layout']}`` of run {run} with extracted "
                     f"parasitics, at the slow and fast corners and with {dead['gap']} gap "
                     f"cycle{'s' if dead['gap'] != 1 else ''} between turnaround and write. It must be at least "
                     f"{limit:g} ns from a read to a write and from a write to a read. A negative figure is an overlap.")
        lines.append("")
        rows = [[corner, f"{dead['corners'][corner]['read_to_write']:.3f}",
                 f"{dead['corners'][corner]['write_to_read']:.3f}",
                 ", ".join(dead["corners"][corner]["notes"]) or f"at least {limit:g} ns"]
                for corner in CORNER_KINDS]
        table(lines, f"Dead time on sram_dq in ns, run {run}", ["Corner", "Read to write", "Write to read", "Result"], rows)
        lines.append(f"The check's verdict in run {run} was ``{dead['block']}``.")
        lines.append("")

    # Ground bounce
    ssn = checks["ssn"]
    lines.append("I/O ground bounce estimate")
    lines.append("--------------------------")
    lines.append("")
    if "rows" in ssn:
        over = [row for row in ssn["rows"] if row["over"]]
        lines.append(f"The estimate is made at the fast corner for each class of core edge in each mode, with every "
                     f"output of the class switching at its own time from the layout's timing. The classes are "
                     f"defined in ``{ssn['classes']}``. Both rails must stay within {BOUNCE_LIMIT_V:g} V.")
        lines.append("")
        lines.append(".. start of the bounce table")
        lines.append("")
        rows = [[row["mode"], row["class"], row["outputs"], f"{row['ground']:.2f}", f"{row['supply']:.2f}",
                 f"over {BOUNCE_LIMIT_V:g} V" if row["over"] else ""] for row in ssn["rows"]]
        table(lines, f"I/O ground and supply bounce in V by edge class, estimate, run {run}",
              ["Mode", "Class", "Outputs", "IOVSS", "IOVDD", "Note"], rows)
        if over:
            names = [f"{row['class']} in {row['mode']}" for row in over]
            listed = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
            lines.append(f"The bounce exceeds {BOUNCE_LIMIT_V:g} V at {len(over)} of {len(ssn['rows'])} edges: {listed}.")
        else:
            lines.append(f"Every edge stays within {BOUNCE_LIMIT_V:g} V.")
        lines.append("")
        for note in ssn["notes"]:
            lines.append(f"The check noted: {note}.")
            lines.append("")
        lines.append(f"The estimate counts the pads of the design as the check printed them "
                     f"(``{ssn['pads'][len('ssn: '):]}``). Its verdict in run {run} was "
                     f"``{ssn['verdict']}``.")
        lines.append("")
        lines.append(".. end of the bounce table")
        lines.append("")
    else:
        lines.append(".. start of the bounce table")
        lines.append("")
        rows = [[entry["case"], entry["corner"], f"{entry['ground']:.2f}", f"{entry['supply']:.2f}", entry["note"]]
                for entry in ssn["cases"]]
        table(lines, f"I/O ground and supply bounce in V, estimate, run {run}",
              ["Case", "Corner", "IOVSS", "IOVDD", "Note"], rows)
        lines.append(f"The estimate counts the pads of the design as the check printed them "
                     f"(``{ssn['pads'][len('ssn: '):]}``). Its verdict in run {run} was "
                     f"``{ssn['verdict']}``.")
        lines.append("")
        lines.append(".. end of the bounce table")
        lines.append("")

    # Regenerating and input checks
    lines.append("Regenerating this page")
    lines.append("----------------------")
    lines.append("")
    lines.append("This page is generated. You write it again from a sign-off output folder and the "
                 "printed log of the same ``make signoff`` with this command::")
    lines.append("")
    lines.append(f"    {command}")
    lines.append("")
    lines.append("Checking the inputs")
    lines.append("-------------------")
    lines.append("")
    lines.append("The script writes nothing and exits with status 1 when a figure that this page needs "
                 "is missing, when a check's block is missing from the log or when a summary line that it "
                 "reads does not parse. Each time the page is written, the script first reads the bad "
                 "inputs below, each as the release that it names, and stops unless it refuses every one "
                 "with its own message. These are the messages it gave:")
    lines.append("")
    rows = [[f"{description} (release {case_release})", f"``{case.relative_to(ROOT)}``", "; ".join(messages)]
            for description, case, case_release, messages in refusals]
    table(lines, "Inputs that must be refused", ["Input", "Folder", "Message"], rows, [22, 30, 48])
    path.write_text("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the hand-over results page of one run")
    parser.add_argument("--report", required=True, help="report.json of the sign-off command")
    parser.add_argument("--checks", required=True, help="printed log of make signoff with the project's checks")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", default="doc/handover.rst")
    parser.add_argument("--release", choices=sorted(RELEASES), default="2.2")
    parser.add_argument("--check-prefix", default="", help="prefix of the release's check names in the log, e.g. eco_")
    parser.add_argument("--checks-from", default="in the same ``make signoff``",
                        help="where the checks' log was printed, as the page says it")
    args = parser.parse_args()

    # Name every file by its path in the checkout, so that the page's command runs in any checkout
    for option, value in (("--report", args.report), ("--checks", args.checks), ("--out", args.out)):
        if Path(value).is_absolute() or ".." in Path(value).parts:
            print(f"handover: {option} {value} is not a path inside the checkout; give it relative to {ROOT}")
            print("HANDOVER FAIL")
            return 1

    # Show that bad inputs are refused
    refusals = []
    for description, case, case_release, case_prefix, expected in BAD_CASES:
        print(f"handover: reading bad input {case.relative_to(ROOT)} as release {case_release}")
        _, _, problems = read_run(case / "report.json", case / "checks.log", case_release, case_prefix)
        for problem in problems:
            print(f"handover:   refused: {problem}")
        if not any(problem.startswith(expected) for problem in problems):
            print(f"handover: {case.relative_to(ROOT)} holds {description}, but no message begins with: {expected}")
            print("HANDOVER FAIL")
            return 1
        refusals.append((description, case, case_release, problems))

    # Read the run
    named = f", checks named {args.check_prefix}*" if args.check_prefix else ""
    print(f"handover: reading {args.report} and {args.checks} as release {args.release}{named}")
    report, checks, problems = read_run(args.report, args.checks, args.release, args.check_prefix)
    for problem in problems:
        print(f"handover: {problem}")
    if problems:
        print("HANDOVER FAIL")
        return 1

    # Write the page
    command = "python3 scripts/handover_report.py " + " ".join(shlex.quote(word) for word in sys.argv[1:])
    write_page(Path(args.out), report, checks, args.run, args.commit, command, refusals, args.release, args.checks_from)
    print(f"handover: wrote {args.out}")
    print("HANDOVER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
