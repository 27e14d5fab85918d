#!/usr/bin/env python3
# Signal wiring above Metal5
import argparse
import os
import pathlib
import re
import sys

PROJECT = pathlib.Path(__file__).resolve().parent.parent
KIT_LEF = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UPPER_LAYERS = ["TopMetal1", "TopMetal2"]
SUPPLY_USES = {"POWER", "GROUND"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
            "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "REGIONS", "STYLES", "PROPERTYDEFINITIONS"}
SHOWN_NETS = 10
SHOWN_SHAPES = 3


class ParseError(Exception):
    pass


class Technology:
    def __init__(self):
        self.layers = []
        self.kinds = {}
        self.vias = {}
        self.upper = set()

    def above(self, layer):
        return layer in self.upper

    def known(self, layer):
        if layer not in self.kinds:
            raise ParseError(f"layer {layer} is not in the tech LEF")
        return layer


class Tally:
    def __init__(self, technology, units):
        self.technology = technology
        self.units = units
        self.segments = dict.fromkeys(technology.layers, 0)
        self.patches = dict.fromkeys(technology.layers, 0)
        self.vias = dict.fromkeys(technology.layers, 0)
        self.offending = {}

    def micron(self, point):
        return "(" + " ".join(f"{value / self.units:.3f}" for value in point) + ")"

    def offence(self, net, layer, text):
        found = self.offending.setdefault(net, {"shapes": [], "count": 0})
        found["count"] += 1
        if len(found["shapes"]) < SHOWN_SHAPES:
            found["shapes"].append(f"{layer} {text}")

    def wire(self, net, layer, start, end):
        self.segments[layer] += 1
        if self.technology.above(layer):
            self.offence(net, layer, f"segment {self.micron(start)} to {self.micron(end)}")

    def patch(self, net, layer, corner, other):
        self.patches[layer] += 1
        if self.technology.above(layer):
            self.offence(net, layer, f"patch {self.micron(corner)} {self.micron(other)}")

    def via(self, net, name, point):
        layers = self.technology.vias[name]
        cuts = [layer for layer in layers if self.technology.kinds[layer] == "CUT"] or layers
        self.vias[cuts[0]] += 1
        high = [layer for layer in layers if self.technology.above(layer)]
        if high:
            self.offence(net, high[0], f"via {name} at {self.micron(point)}")


# Read the layers and vias of the tech LEF
def read_lef(path):
    technology = Technology()
    block = layer = via = None
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        keyword = fields[0].upper()
        if block is not None:
            if keyword == "END" and fields[1:2] == [block]:
                block = layer = via = None
            elif layer is not None and keyword == "TYPE":
                technology.kinds[layer] = fields[1]
            elif via is not None and keyword == "LAYER":
                technology.vias[via].append(fields[1])
            continue
        if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(fields) >= 2:
            block = fields[1]
            if keyword == "LAYER":
                layer = block
                technology.layers.append(layer)
            elif keyword == "VIA":
                via = block
                technology.vias[via] = []
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            block = keyword
    return technology


# Find the layers above Metal5 and check the vias
def check_layers(technology, path):
    wanted = SIGNAL_LAYERS + UPPER_LAYERS
    missing = [layer for layer in wanted if technology.kinds.get(layer) != "ROUTING"]
    if missing:
        raise ParseError(f"{path} has no routing layer {', '.join(missing)}")
    order = [technology.layers.index(layer) for layer in wanted]
    if order != sorted(order):
        raise ParseError(f"{path} does not order the layers {', '.join(wanted)} from the bottom up")
    highest = technology.layers.index(SIGNAL_LAYERS[-1])
    technology.upper = {layer for layer in technology.layers[highest + 1:] if technology.kinds.get(layer) in
                        ("ROUTING", "CUT")}
    for name, layers in technology.vias.items():
        if not layers:
            raise ParseError(f"via {name} of {path} has no layers")
        for layer in layers:
            technology.known(layer)


# Split a line into tokens, keeping quoted strings whole
def tokens_of(line):
    if '"' in line:
        return re.findall(r'"[^"]*"|\S+', line)
    return line.split()


# Split a DEF section into statements
def statements(lines, section):
    tokens, start = [], None
    for number, line in lines:
        fields = tokens_of(line)
        if not fields or fields[0].startswith("#"):
            continue
        if not tokens and fields[:2] == ["END", section]:
            return
        if start is None:
            start = number
        for field in fields:
            if field == ";":
                if tokens[:1] != ["-"]:
                    raise ParseError(f"line {start}: a {section} statement does not begin with '-'")
                yield start, tokens
                tokens, start = [], None
            elif field.endswith(";"):
                raise ParseError(f"line {number}: cannot read '{field}'")
            else:
                tokens.append(field)
    raise ParseError(f"no END {section}")


def closing(tokens, index):
    if tokens[index] != "(":
        raise ParseError(f"'(' expected, found '{tokens[index]}'")
    return tokens.index(")", index)


# Read the points, vias and patches of one wiring path
def read_path(tokens, index, net, layer, tally, special):
    technology = tally.technology
    previous = None
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        token = tokens[index]
        if token == "(":
            end = closing(tokens, index)
            if end - index not in (3, 4):
                raise ParseError(f"net {net}: cannot read the point {' '.join(tokens[index:end + 1])}")
            x, y = tokens[index + 1], tokens[index + 2]
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if previous is not None:
                tally.wire(net, layer, previous, point)
            previous = point
            index = end + 1
        elif token == "MASK":
            index += 2
        elif token == "VIRTUAL":
            end = closing(tokens, index + 1)
            previous = (int(tokens[index + 2]), int(tokens[index + 3]))
            index = end + 1
        elif token == "RECT":
            end = closing(tokens, index + 1)
            offsets = [int(value) for value in tokens[index + 2:end]]
            if len(offsets) != 4 or previous is None:
                raise ParseError(f"net {net}: cannot read a RECT patch")
            tally.patch(net, layer, (previous[0] + offsets[0], previous[1] + offsets[1]),
                        (previous[0] + offsets[2], previous[1] + offsets[3]))
            index = end + 1
        else:
            if token not in technology.vias:
                raise ParseError(f"net {net}: no via {token} in the DEF or the tech LEF")
            if previous is None:
                raise ParseError(f"net {net}: via {token} has no point")
            tally.via(net, token, previous)
            routing = [name for name in technology.vias[token] if technology.kinds[name] == "ROUTING"]
            if layer in routing and len(routing) == 2:
                layer = routing[1 - routing.index(layer)]
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
            if special and index < len(tokens) and tokens[index] == "DO":
                index += 6
    if previous is None:
        raise ParseError(f"net {net}: a {layer} path without a point")
    return index


# Read a wiring statement and every NEW path after it
def read_wiring(tokens, index, net, tally, special):
    while True:
        layer = tally.technology.known(tokens[index])
        index += 1
        if special:
            int(tokens[index])
            index += 1
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
        else:
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if tokens[index] == "TAPER" else 2
        index = read_path(tokens, index, net, layer, tally, special)
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index


def use_of(tokens):
    for index in range(2, len(tokens) - 1):
        if tokens[index] == "USE" and tokens[index - 1] == "+":
            return tokens[index + 1]
    return "SIGNAL"


# Read a net and its wiring
def read_net(tokens, tally, special):
    net = tokens[1]
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "MUSTJOIN":
            index += 1
        index = closing(tokens, index) + 1
    routed = False
    while index < len(tokens):
        if tokens[index] != "+":
            raise ParseError(f"net {net}: cannot read '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or (special and key == "SHIELD"):
            if key == "SHIELD":
                index += 1
            index = read_wiring(tokens, index, net, tally, special)
            routed = True
        elif special and key in ("RECT", "POLYGON"):
            layer = tally.technology.known(tokens[index])
            index += 1
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            points = []
            while index < len(tokens) and tokens[index] == "(":
                end = closing(tokens, index)
                points.append((int(tokens[index + 1]), int(tokens[index + 2])))
                index = end + 1
            tally.patch(net, layer, points[0], points[-1])
            routed = True
        elif special and key == "VIA":
            name = tokens[index]
            if name not in tally.technology.vias:
                raise ParseError(f"net {net}: no via {name} in the DEF or the tech LEF")
            index += 1
            if tokens[index] in ORIENTATIONS:
                index += 1
            while index < len(tokens) and tokens[index] == "(":
                end = closing(tokens, index)
                tally.via(net, name, (int(tokens[index + 1]), int(tokens[index + 2])))
                index = end + 1
            routed = True
        elif key in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP",
                     "SHIELDNET", "XTALK", "VOLTAGE"):
            index += 1
        elif key == "FIXEDBUMP":
            pass
        elif key == "PROPERTY":
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise ParseError(f"net {net}: the check does not read + {key}")
    return routed


# Read the layers of a pin's ports
def pin_layers(tokens, technology):
    layers = set()
    for index in range(2, len(tokens) - 1):
        if tokens[index - 1] != "+":
            continue
        if tokens[index] in ("LAYER", "POLYGON"):
            layers.add(technology.known(tokens[index + 1]))
        elif tokens[index] == "VIA":
            if tokens[index + 1] not in technology.vias:
                raise ParseError(f"pin {tokens[1]}: no via {tokens[index + 1]}")
            layers.update(technology.vias[tokens[index + 1]])
    return layers


# Pass over a section that holds no wiring
def skip_section(lines, section):
    for number, line in lines:
        if line.split()[:2] == ["END", section]:
            return
    raise ParseError(f"no END {section}")


def read_def(path, technology):
    counts, read = {}, {}
    units = None
    tally = None
    pins = {kind: {"count": 0, "layers": {}} for kind in ("signal", "supply")}
    nets = dict.fromkeys(("regular", "routed", "supply", "special", "special signal", "special routed"), 0)
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            fields = tokens_of(line)
            if not fields or fields[0].startswith("#"):
                continue
            keyword = fields[0]
            if keyword == "UNITS":
                if fields[1:3] != ["DISTANCE", "MICRONS"] or not fields[3].isdigit():
                    raise ParseError(f"line {number}: cannot read the units")
                units = int(fields[3])
                continue
            if fields[:2] == ["END", "DESIGN"]:
                break
            if keyword not in SECTIONS:
                continue
            if keyword not in ("VIAS", "PINS", "SPECIALNETS", "NETS"):
                skip_section(lines, keyword)
                continue
            if len(fields) != 3 or not fields[1].isdigit() or fields[2] != ";":
                raise ParseError(f"line {number}: cannot read the {keyword} header")
            if units is None:
                raise ParseError(f"line {number}: {keyword} before the units")
            if tally is None:
                tally = Tally(technology, units)
            counts[keyword] = int(fields[1])
            read[keyword] = 0
            for start, tokens in statements(lines, keyword):
                read[keyword] += 1
                try:
                    if keyword == "VIAS":
                        define_via(tokens, technology)
                    elif keyword == "PINS":
                        high = [layer for layer in pin_layers(tokens, technology) if technology.above(layer)]
                        kind = "supply" if use_of(tokens) in SUPPLY_USES else "signal"
                        for layer in high:
                            pins[kind]["layers"][layer] = pins[kind]["layers"].get(layer, 0) + 1
                        pins[kind]["count"] += bool(high)
                    elif keyword == "SPECIALNETS":
                        nets["special"] += 1
                        if use_of(tokens) not in SUPPLY_USES:
                            nets["special signal"] += 1
                            nets["special routed"] += read_net(tokens, tally, True)
                    elif use_of(tokens) in SUPPLY_USES:
                        nets["supply"] += 1
                    else:
                        nets["regular"] += 1
                        nets["routed"] += read_net(tokens, tally, False)
                except (IndexError, ValueError, TypeError, KeyError) as error:
                    raise ParseError(f"line {start}: cannot read {keyword} statement {tokens[1]} ({error!r})")
                except ParseError as error:
                    raise ParseError(f"line {start}: {error}")
            print(f"check_signal_layers: read {read[keyword]} statements of {keyword}")
        else:
            raise ParseError("no END DESIGN")
    for keyword, count in counts.items():
        if read[keyword] != count:
            raise ParseError(f"{keyword} declares {count} statements and holds {read[keyword]}")
    return tally, pins, nets, read


# Add a via of the DEF's own VIAS section
def define_via(tokens, technology):
    name = tokens[1]
    layers = []
    for index in range(2, len(tokens) - 1):
        if tokens[index - 1] != "+":
            continue
        if tokens[index] == "LAYERS":
            layers += tokens[index + 1:index + 4]
        elif tokens[index] in ("RECT", "POLYGON"):
            layers.append(tokens[index + 1])
    if not layers:
        raise ParseError(f"via {name} has no layers")
    technology.vias[name] = [technology.known(layer) for layer in dict.fromkeys(layers)]


# Print what was read, layer by layer
def print_tally(tally):
    technology = tally.technology
    print(f"{'Layer':<11} {'segments':>9} {'patches':>9} {'vias':>9}")
    first = technology.layers.index(SIGNAL_LAYERS[0])
    for layer in technology.layers[first:]:
        if technology.kinds[layer] == "ROUTING":
            print(f"{layer:<11} {tally.segments[layer]:>9} {tally.patches[layer]:>9} {'':>9}")
        elif technology.kinds[layer] == "CUT":
            print(f"{layer:<11} {'':>9} {'':>9} {tally.vias[layer]:>9}")


def main():
    parser = argparse.ArgumentParser(description="Fail on signal or clock wiring above Metal5 in a routed DEF.")
    parser.add_argument("--def", dest="def_file", default=str(PROJECT / "build/layout/final.def"))
    parser.add_argument("--tech-lef", default=str(KIT_LEF))
    arguments = parser.parse_args()

    try:
        print(f"check_signal_layers: reading {arguments.tech_lef}")
        technology = read_lef(arguments.tech_lef)
        check_layers(technology, arguments.tech_lef)
        print(f"check_signal_layers: {len(technology.layers)} layers, {len(technology.vias)} vias")
        print(f"check_signal_layers: reading {arguments.def_file}")
        tally, pins, nets, read = read_def(arguments.def_file, technology)
    except (OSError, ParseError) as error:
        print(f"check_signal_layers: cannot read the layout: {error}")
        print("check_signal_layers: FAIL, the layout was not read")
        return 1

    signal_nets = nets["regular"] + nets["special signal"]
    print(f"check_signal_layers: {read.get('VIAS', 0)} vias of the DEF, {read.get('PINS', 0)} pins, "
          f"{nets['special']} special nets ({nets['special signal']} signal, {nets['special routed']} of them "
          f"wired), {nets['regular']} signal nets ({nets['routed']} routed), {nets['supply']} supply nets")
    failures = []
    if nets["regular"] == 0:
        failures.append("the DEF has no signal nets")
    if tally is not None:
        print_tally(tally)
        bare = [layer for layer in SIGNAL_LAYERS if tally.segments[layer] + tally.patches[layer] == 0]
        if bare:
            failures.append(f"no signal wiring on {', '.join(bare)}, so the DEF is not a routed layout")

    # Exempt the port pins
    for kind, found in pins.items():
        layers = ", ".join(f"{layer} {count}" for layer, count in found["layers"].items())
        print(f"Port pins above {SIGNAL_LAYERS[-1]}, exempt: {found['count']} {kind} pins"
              + (f" ({layers})" if layers else ""))

    # Report the nets above Metal5
    # A via counts as above Metal5 when any of its layers is.
    offending = tally.offending if tally else {}
    if offending:
        above = [layer for layer in technology.layers if technology.above(layer)]
        summary = ", ".join(f"{layer} {tally.segments[layer] + tally.patches[layer] + tally.vias[layer]}"
                            for layer in above)
        print(f"Signal wiring above {SIGNAL_LAYERS[-1]}: {summary}")
        for net, found in list(offending.items())[:SHOWN_NETS]:
            print(f"  {net}, {found['count']} above {SIGNAL_LAYERS[-1]}:")
            for shape in found["shapes"]:
                print(f"    {shape}")
        if len(offending) > SHOWN_NETS:
            print(f"  and {len(offending) - SHOWN_NETS} more nets")
        failures.append(f"{len(offending)} of {signal_nets} signal nets routed above {SIGNAL_LAYERS[-1]}")

    for failure in failures:
        print(f"check_signal_layers: FAIL, {failure}")
    if failures:
        return 1
    print(f"check_signal_layers: PASS, none of {signal_nets} signal nets is routed above {SIGNAL_LAYERS[-1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
