#!/usr/bin/env python3
# Scan shift simulation
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
CHAIN_COUNT = 8
FUNCTIONAL_GATE = "sg13g2_slgcp_1"
SCAN_MUX = r"u_core\.g_scan_out\[{chain}\]\.u_mux"

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


def fail(message):
    print(f"scan: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def kit_models():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    sram = kit / "sg13g2_sram" / "verilog"
    return [
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        kit / "sg13g2_io" / "verilog" / "sg13g2_io.v",
        sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
        sram / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        sram / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
        sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    ]


def simulate(template_name, files, top, seed, plusargs, build, log_name, prefixes=("scan:", "chain ")):
    template = os.environ.get(template_name)
    if not template:
        return None, f"no simulator command in {template_name}; run the check through make (tools/netlist.mk)"
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        return None, f"missing input {missing[0]}"
    file_list = Path(build) / f"{log_name}.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    command = template.format(files=shlex.quote(str(file_list)), top=top, seed=seed,
                              plusargs=" ".join(shlex.quote(arg) for arg in plusargs))
    log = Path(build) / f"{log_name}.log"
    with open(log, "w") as output:
        process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=build)
        for line in process.stdout:
            output.write(line)
            if line.startswith(prefixes):
                print(line, end="", flush=True)
        process.wait()

    # Show the end of the log that was not shown when the run fails
    if process.returncode != 0:
        for line in [line for line in log.read_text().splitlines() if not line.startswith(prefixes)][-8:]:
            print(f"    {line}")
    return process.returncode, log


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    chains = {}
    members = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            chains[int(fields[1])] = {"length": int(fields[2]), "scan_in": fields[3], "scan_out": fields[4]}
            members[int(fields[1])] = []
        else:
            members[int(fields[0])].append((int(fields[1]), int(fields[2]), unescape(fields[3])))
    for chain, flops in members.items():
        flops.sort()
        chains[chain]["flops"] = [(group, name) for _, group, name in flops]
    return chains


class Netlist:
    def __init__(self, text):
        self.text = text
        self.spans = {}
        self.types = {}
        for match in INSTANCE.finditer(text):
            name = unescape(match.group(2).strip())
            self.spans[name] = (match.start(3), match.end(3))
            self.types[name] = (match.start(1), match.end(1))

    def cell(self, name):
        start, end = self.types[name]
        return self.text[start:end]

    def retype(self, name, cell):
        start, end = self.types[name]
        self.__init__(self.text[:start] + cell + self.text[end:])

    def pins(self, name):
        start, end = self.spans[name]
        # An escaped name keeps the space that ends it
        return {pin: net if net.startswith("\\") else net.strip()
                for pin, net in CONNECTION.findall(self.text[start:end])}

    def find(self, pattern):
        return [name for name in self.spans if re.fullmatch(pattern, name)]

    def rewire(self, edits):
        by_instance = {}
        for name, pin, net in edits:
            by_instance.setdefault(name, []).append((pin, net))

        # Edit from the end so that the spans still to be edited stay valid
        for name in sorted(by_instance, key=lambda key: self.spans[key][0], reverse=True):
            start, end = self.spans[name]
            body = self.text[start:end]
            for pin, net in by_instance[name]:
                body, count = re.subn(r"\." + pin + r"\(\s*(\\\S+ |[^()\s]+)\s*\)",
                                      lambda _, pin=pin, net=net: f".{pin}({net})", body)
                if count != 1:
                    raise ValueError(f"{name} has no pin {pin}")
            self.text = self.text[:start] + body + self.text[end:]
        self.__init__(self.text)


def rising_order(netlist, chains, chain):
    flops = chains[chain]["flops"]
    order = [name for _, name in sorted(flops, key=lambda flop: flop[0])]
    edits = [(order[0], "SCD", netlist.pins(flops[0][1])["SCD"])]
    for previous, name in zip(order, order[1:]):
        edits.append((name, "SCD", netlist.pins(previous)["Q"]))
    muxes = netlist.find(SCAN_MUX.format(chain=chain))
    if len(muxes) != 1:
        raise ValueError(f"no scan output mux for chain {chain}")
    edits.append((muxes[0], "A1", netlist.pins(order[-1])["Q"]))
    netlist.rewire(edits)


def hold_gate_pins(netlist, pin, value):
    """Tie one pin of every functional clock gate, and return how many."""
    gates = [name for name in netlist.spans if netlist.cell(name) == FUNCTIONAL_GATE]
    netlist.rewire([(name, pin, value) for name in gates])
    return len(gates)


def break_chain(netlist, chains, chain):
    flops = chains[chain]["flops"]
    netlist.rewire([(flops[len(flops) // 2][1], "SCD", "1'b0")])


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("--netlist", required=True, help="stitched gate netlist")
    parser.add_argument("--chains", required=True, help="chain list written by the stitching stage")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rising-order", type=int, metavar="CHAIN",
                        help="restitch this chain in rising group order in a scratch copy (must fail)")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="cut this chain in the middle in a scratch copy (must fail)")
    parser.add_argument("--gates-closed", action="store_true",
                        help="also tie the functional gates' test enables low in the scratch copy (must fail)")
    parser.add_argument("--activity", help="also write a VCD of the shift cycles after the chains are full")
    parser.add_argument("--activity-cycles", type=int, default=400)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    start = time.time()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Read the chain list
    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            fail(f"missing input {path}")
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{args.chains} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["length"]:
            fail(f"chain {chain} is listed with length {entry['length']} but {len(entry['flops'])} flops")
    print(f"scan: {args.netlist}, chains from {args.chains}")

    # Hold every functional gate's enable at 0
    # Only the gates' test enable, the shift signal, may open them, so each
    # chain through gated registers must shift with the enables held low.
    netlist = Netlist(Path(args.netlist).read_text())
    try:
        gates = hold_gate_pins(netlist, "GATE", "1'b0")
        print(f"scan: {gates} functional clock gates with their enables held at 0")
        if args.gates_closed:
            print("scan: scratch copy with the gates' test enables held at 0 as well")
            hold_gate_pins(netlist, "SCE", "1'b0")
        if args.rising_order is not None:
            print(f"scan: scratch copy with chain {args.rising_order} stitched in rising group order")
            rising_order(netlist, chains, args.rising_order)
        if args.break_chain is not None:
            print(f"scan: scratch copy with chain {args.break_chain} cut in the middle")
            break_chain(netlist, chains, args.break_chain)
    except (KeyError, ValueError) as error:
        fail(f"cannot make the netlist copy: {error}")
    netlist_file = build / "held_netlist.v"
    netlist_file.write_text(netlist.text)

    # Shift the pattern through
    plusargs = [f"+length{chain}={chains[chain]['length']}" for chain in range(CHAIN_COUNT)]
    if args.activity:
        plusargs += [f"+activity={Path(args.activity).resolve()}", f"+activity_cycles={args.activity_cycles}"]
    files = kit_models() + [netlist_file, BENCH]
    status, log = simulate("NETLIST_SIM", files, "scan_shift_tb", args.seed, plusargs, build, "scan_shift")
    if status is None:
        fail(log)
    elapsed = time.time() - start
    if status != 0:
        fail(f"simulation failed with status {status} after {elapsed:.0f} s, log in {log}")
    if "scan: all 8 chains pass" not in Path(log).read_text():
        fail(f"the testbench did not report a result, log in {log}")
    print(f"scan: {elapsed:.0f} s")
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
