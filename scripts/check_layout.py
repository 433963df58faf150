#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

SIMPLE_STATEMENTS = {
    "VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
    "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE",
}
SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
    "PINS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS",
}
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NEW", "RECT", "POLYGON"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class ParseError(Exception):
    pass


class Results:
    def __init__(self):
        self.failures = 0

    def report(self, passed, name, detail):
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


# SETTINGS

def read_settings(paths):
    """The flow's settings; of several files, a later one replaces or extends an earlier one."""
    settings = {}
    for path in [paths] if isinstance(paths, str) else paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.split(";#")[0].strip()
                if not text or text.startswith("#"):
                    continue
                match = re.fullmatch(r"(set|lappend)\s+(\w+)\s+(\{[^{}]*\}|\S+)(\s+\S+)*", text)
                if not match or (match.group(1) == "set" and match.group(4)):
                    raise ParseError(f"{path}:{number}: unparsed setting '{text}'")
                name, value = match.group(2), match.group(3)
                if match.group(1) == "lappend":
                    settings[name] = list(settings.get(name, [])) + text.split()[2:]
                elif value.startswith("{"):
                    settings[name] = value[1:-1].split()
                else:
                    settings[name] = value
    return settings


# LEF

def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        current = None
        pin = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "SITE" and current is None:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    current = {"class": "", "size": (0.0, 0.0), "pins": {}, "pin_boxes": []}
                    masters[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    current["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    current["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    current["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    current["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "RECT" and current["pins"][pin]["use"] == "SIGNAL":
                    current["pin_boxes"].append(tuple(float(word) for word in words[1:5]))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif current is not None and words[1] in masters and masters[words[1]] is current:
                        current = None
    return masters, sites


# DEF

def def_statements(path):
    """Yield (section, tokens) for every statement of a DEF file."""
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    tokens = text.split()
    position = 0
    section = None
    while position < len(tokens):
        token = tokens[position]
        if token == "END":
            name = tokens[position + 1] if position + 1 < len(tokens) else ""
            if section is not None and name == section:
                section = None
            elif name == "DESIGN" and section is None:
                return
            else:
                raise ParseError(f"{path}: unexpected 'END {name}'")
            position += 2
            continue
        end = position
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        if end == len(tokens):
            raise ParseError(f"{path}: statement '{' '.join(tokens[position:position + 6])}' has no end")
        statement = tokens[position:end]
        position = end + 1
        if section is None:
            if statement[0] in SECTIONS:
                section = statement[0]
                continue
            if statement[0] not in SIMPLE_STATEMENTS:
                raise ParseError(f"{path}: unparsed statement '{' '.join(statement[:6])}'")
            yield None, statement
        else:
            if section not in ("PROPERTYDEFINITIONS", "NONDEFAULTRULES") and statement[0] != "-":
                raise ParseError(f"{path}: unparsed {section} item '{' '.join(statement[:6])}'")
            yield section, statement
    raise ParseError(f"{path}: ends without 'END DESIGN'")


def option(statement, key):
    """Tokens after '+ KEY' up to the next '+'."""
    for index, token in enumerate(statement):
        if token == key and index > 0 and statement[index - 1] == "+":
            end = index + 1
            while end < len(statement) and statement[end] != "+":
                end += 1
            return statement[index + 1:end]
    return None


def read_def(path, sites):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(set),
              "net_layers": defaultdict(set), "units": 1000.0, "die": None}
    for section, statement in def_statements(path):
        if section is None:
            if statement[0] == "UNITS":
                design["units"] = float(statement[3])
            elif statement[0] == "DIEAREA":
                points = [int(word) for word in statement if re.fullmatch(r"-?\d+", word)]
                xs, ys = points[0::2], points[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif statement[0] == "ROW":
                x, y = int(statement[3]), int(statement[4])
                count_x = int(statement[7])
                step_x = int(statement[11])
                height = round(sites[statement[2]][1] * design["units"])
                design["rows"].append((x, y, x + count_x * step_x, y + height))
        elif section == "COMPONENTS":
            placement = None
            for key in ("PLACED", "FIXED", "FIRM", "COVER"):
                words = option(statement, key)
                if words:
                    placement = (int(words[1]), int(words[2]), words[4])
            halo = option(statement, "HALO")
            design["components"][statement[1]] = {
                "master": statement[2],
                "placement": placement,
                "halo": [int(word) for word in halo if re.fullmatch(r"\d+", word)] if halo else None,
            }
        elif section == "PINS":
            layer = option(statement, "LAYER")
            placement = option(statement, "PLACED") or option(statement, "FIXED")
            box = None
            if layer:
                numbers = [int(word) for word in layer[1:] if re.fullmatch(r"-?\d+", word)]
                box = numbers[:4]
            design["pins"][statement[1]] = {
                "net": (option(statement, "NET") or [None])[0],
                "use": (option(statement, "USE") or ["SIGNAL"])[0],
                "layer": layer[0] if layer else None,
                "box": box,
                "location": (int(placement[1]), int(placement[2])) if placement else None,
            }
        elif section in ("NETS", "SPECIALNETS"):
            name = statement[1]
            connections = []
            index = 2
            while index + 3 < len(statement) and statement[index] == "(":
                connections.append((statement[index + 1], statement[index + 2]))
                index += 4
            use = (option(statement, "USE") or ["SIGNAL"])[0]
            layers = {statement[k + 1] for k in range(len(statement) - 1)
                      if statement[k] in ROUTING_KEYWORDS and statement[k + 1] in LAYER_ORDER}
            if section == "NETS":
                design["nets"][name] = connections
                design["net_layers"][name] |= layers
            else:
                for layer in layers:
                    design["special_layers"][layer].add((name, use))
    if design["die"] is None:
        raise ParseError(f"{path}: no DIEAREA")
    return design


# GEOMETRY

def oriented_size(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def component_box(component, masters, units):
    x, y, orient = component["placement"]
    width, height = oriented_size(masters[component["master"]]["size"], orient)
    return (x, y, x + round(width * units), y + round(height * units))


def pin_side(master, orient):
    """Edge of a placed macro that carries its signal pins."""
    width, height = master["size"]
    boxes = master["pin_boxes"]
    if not boxes:
        return None
    if all(box[0] <= 0.001 for box in boxes):
        side = "west"
    elif all(box[2] >= width - 0.001 for box in boxes):
        side = "east"
    elif all(box[1] <= 0.001 for box in boxes):
        side = "south"
    elif all(box[3] >= height - 0.001 for box in boxes):
        side = "north"
    else:
        return None
    turn = {
        "N": {}, "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
        "FN": {"west": "east", "east": "west"}, "FS": {"south": "north", "north": "south"},
        "E": {"west": "north", "north": "east", "east": "south", "south": "west"},
        "W": {"west": "south", "south": "east", "east": "north", "north": "west"},
        "FE": {"west": "south", "south": "west", "east": "north", "north": "east"},
        "FW": {"west": "north", "north": "west", "east": "south", "south": "east"},
    }
    return turn[orient].get(side, side)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# CHECKS

def check_outline(results, settings, floorplan, masters):
    units = floorplan["units"]
    rows = floorplan["rows"]
    if not rows:
        results.report(False, "utilization", "the floorplan has no rows")
        return
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    cells = 0.0
    macros = 0.0
    for component in floorplan["components"].values():
        master = masters.get(component["master"])
        if master is None:
            results.report(False, "utilization", f"no LEF for {component['master']}")
            return
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif master["class"] == "CORE":
            cells += area
    utilization = (cells + macros) / (core_width * core_height)
    target = float(settings["utilization"])
    results.report(abs(utilization - target) <= 0.02, "utilization",
                   f"{100 * utilization:.1f}% at the floorplan ({cells:.0f} um2 cells, {macros:.0f} um2 macros,"
                   f" core {core_width:.2f} x {core_height:.2f} um), target {100 * target:.0f} +-2 points")
    aspect = core_width / core_height
    wanted = float(settings["aspect_ratio"])
    results.report(abs(aspect / wanted - 1) <= 0.01, "aspect", f"core width over height {aspect:.3f}, target {wanted}")


def check_macros(results, settings, placed, masters):
    units = placed["units"]
    halo = round(float(settings["macro_halo"]) * units)
    macro_name = settings["macro_master"]
    macros = {name: component for name, component in placed["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    if not macros:
        results.report(False, "macro halo", "no macros in the placed design")
        return
    boxes = {}
    for name, component in macros.items():
        if component["placement"] is None:
            results.report(False, "macro halo", f"{name} is not placed")
            return
        boxes[name] = component_box(component, masters, units)

    # keep-outs
    thin = [name for name, component in macros.items()
            if not component["halo"] or min(component["halo"]) < halo]
    results.report(not thin, "macro halo",
                   f"{len(macros) - len(thin)} of {len(macros)} macros keep {settings['macro_halo']} um clear"
                   + (f"; short or missing: {', '.join(sorted(thin)[:4])}" if thin else ""))
    zones = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    intruders = []
    for name, component in placed["components"].items():
        master = masters[component["master"]]
        if name in macros or component["placement"] is None or not master["class"].startswith("CORE"):
            continue
        box = component_box(component, masters, units)
        if any(overlaps(box, zone) for zone in zones):
            intruders.append(name)
    results.report(not intruders, "macro halo", f"{len(intruders)} cells inside a macro keep-out"
                   + (f", such as {intruders[0]}" if intruders else ""))
    row_intruders = [row for row in placed["rows"] if any(overlaps(row, zone) for zone in zones)]
    results.report(not row_intruders, "macro halo", f"{len(row_intruders)} rows inside a macro keep-out")

    # pins facing a shared channel
    die = placed["die"]
    middle = (die[1] + die[3]) / 2
    wrong = []
    for name, box in boxes.items():
        component = macros[name]
        side = pin_side(masters[component["master"]], component["placement"][2])
        if side not in ("east", "west"):
            wrong.append(f"{name} has its pins to the {side}")
            continue
        facing = [other for other, other_box in boxes.items() if other != name
                  and abs(other_box[1] - box[1]) < units
                  and (other_box[0] >= box[2] if side == "east" else other_box[2] <= box[0])]
        if not facing:
            wrong.append(f"{name} faces no partner")
            continue
        partner = min(facing, key=lambda other: abs(boxes[other][0] - box[0]))
        partner_side = pin_side(masters[macros[partner]["master"]], macros[partner]["placement"][2])
        gap = boxes[partner][0] - box[2] if side == "east" else box[0] - boxes[partner][2]
        if partner_side != {"east": "west", "west": "east"}[side] or gap < 2 * halo:
            wrong.append(f"{name} faces the back of {partner} or a gap of {gap / units:.2f} um")
        centre = (box[1] + box[3]) / 2
        read_port = re.search(r"g_pc\D{0,3}(\d+)", name)
        south = read_port is not None and int(read_port.group(1)) < 4
        if component["master"] == macro_name and (centre < middle) != south:
            wrong.append(f"{name} is in the wrong band")
    results.report(not wrong, "macro orientation",
                   f"{len(macros) - len(wrong)} of {len(macros)} macros face their channel partner in their band"
                   + (f"; {wrong[0]}" if wrong else ""))


def check_pins(results, settings, placed):
    die = placed["die"]
    sides = {side: settings[f"pins_{side}"] for side in ("north", "south", "east", "west")}
    layers = {"north": settings["pin_layers_vertical"], "south": settings["pin_layers_vertical"],
              "east": settings["pin_layers_horizontal"], "west": settings["pin_layers_horizontal"]}
    misplaced = []
    wrong_layer = []
    counts = defaultdict(int)
    signal_pins = {name: pin for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        if pin["location"] is None or not pin["box"]:
            misplaced.append(f"{name} is not placed")
            continue
        x, y = pin["location"]
        box = (x + pin["box"][0], y + pin["box"][1], x + pin["box"][2], y + pin["box"][3])
        actual = ("west" if box[0] <= die[0] else "east" if box[2] >= die[2] else
                  "south" if box[1] <= die[1] else "north" if box[3] >= die[3] else "inside")
        port = re.sub(r"\[\d+\]$", "", name.replace("\\", ""))
        wanted = [side for side, prefixes in sides.items()
                  if any(port == prefix or (prefix.endswith("_") and port.startswith(prefix)) for prefix in prefixes)]
        counts[actual] += 1
        if wanted != [actual]:
            misplaced.append(f"{name} on the {actual} edge, planned {' or '.join(wanted) or 'nowhere'}")
        elif pin["layer"] not in layers[actual]:
            wrong_layer.append(f"{name} on {pin['layer']}")
    results.report(not misplaced, "pin edge",
                   f"{len(signal_pins) - len(misplaced)} of {len(signal_pins)} signal pins on their edge "
                   f"(north {counts['north']}, south {counts['south']}, east {counts['east']}, west {counts['west']})"
                   + (f"; {misplaced[0]}" if misplaced else ""))
    results.report(not wrong_layer, "pin layer", f"{len(wrong_layer)} pins off their edge's layers"
                   + (f"; {wrong_layer[0]}" if wrong_layer else ""))


def check_chains(results, settings, placed, masters):
    components = placed["components"]
    loads = defaultdict(list)
    net_of = {}
    port_net = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
            else:
                net_of[(instance, pin)] = net
                loads[net].append((instance, pin))
    for name, pin in placed["pins"].items():
        if pin["net"]:
            port_net.setdefault(name, pin["net"])

    def direction(instance, pin):
        master = masters.get(components[instance]["master"]) if instance in components else None
        return master["pins"].get(pin, {}).get("direction", "") if master else ""

    def downstream(net):
        """Nets and loads reached from a net through the buffers and inverter
        pairs that repair put on it, with loads behind an odd count of
        inverters kept apart."""
        nets = set()
        found = []
        inverted = []
        pending = [(net, 0, 0)]
        while pending:
            current, depth, parity = pending.pop()
            if current in nets or depth > 8:
                continue
            if parity == 0:
                nets.add(current)
            for instance, pin in loads[current]:
                master = components[instance]["master"]
                if pin == "A" and re.match(r"(BUF|HB|INV)", master) and (instance, "Y") in net_of:
                    pending.append((net_of[(instance, "Y")], depth + 1, parity ^ master.startswith("INV")))
                elif parity == 0:
                    found.append((instance, pin))
                else:
                    inverted.append((instance, pin))
        return nets, found, inverted

    sources = {}

    def clock_of(net, depth=0):
        if net in sources:
            return sources[net]
        source = ""
        for instance, pin in placed["nets"].get(net, []):
            if instance == "PIN":
                source = pin
                break
            if direction(instance, pin) == "OUTPUT" and depth < 64:
                for clock_pin in ("CLK", "A"):
                    if (instance, clock_pin) in net_of:
                        source = clock_of(net_of[(instance, clock_pin)], depth + 1)
                        break
        sources[net] = source
        return source

    core_chains = int(settings["core_chains"])
    ring_chain = int(settings["ring_chain"])
    chained = set()
    broken = []
    crossing = []
    lengths = {}
    for chain in range(ring_chain + 1):
        clock = "clk_ring" if chain == ring_chain else "clk_core"
        net = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        if net is None or end is None:
            broken.append(f"chain {chain} lacks scan_in[{chain}] or scan_out[{chain}]")
            continue
        length = 0
        complete = False
        while net is not None:
            nets, found, inverted = downstream(net)
            if end in nets:
                complete = True
                break
            followers = [instance for instance, pin in found
                         if pin == "SI" and components[instance]["master"].startswith("SDF")]
            if any(pin == "SI" for instance, pin in inverted):
                broken.append(f"chain {chain} gains an inversion after {length} flops")
            if len(followers) != 1 or followers[0] in chained:
                break
            flop = followers[0]
            chained.add(flop)
            length += 1
            if "sync_stage1" in flop:
                broken.append(f"chain {chain} holds the synchronizer stage {flop}")
            if clock_of(net_of.get((flop, "CLK"))) != clock:
                crossing.append(f"{flop} in chain {chain} is not on {clock}")
            net = net_of.get((flop, "QN"))
        if complete:
            lengths[chain] = length
        else:
            broken.append(f"chain {chain} breaks after {length} flops")
    flops = [name for name, component in components.items() if component["master"].startswith("SDF")]
    loose = len(flops) - len(chained)
    results.report(not broken and len(lengths) == ring_chain + 1 and loose == 0, "scan chain",
                   f"{len(lengths)} of {ring_chain + 1} chains run from scan_in to scan_out, "
                   f"{loose} scan flops on no chain" + (f"; {broken[0]}" if broken else ""))
    core_lengths = [lengths[chain] for chain in range(core_chains) if chain in lengths]
    if core_lengths:
        results.report(max(core_lengths) - min(core_lengths) <= max(2, 0.02 * max(core_lengths)), "scan chain",
                       f"core chains hold {min(core_lengths)} to {max(core_lengths)} flops, "
                       f"ring chain {lengths.get(ring_chain, 0)}")
    results.report(not crossing, "chain domain", f"{len(crossing)} flops on a chain of another clock"
                   + (f"; {crossing[0]}" if crossing else ""))


def check_layers(results, settings, placed):
    low, high = settings["signal_layers"]
    power = settings["power_layers"]
    signal = LAYER_ORDER[LAYER_ORDER.index(low):LAYER_ORDER.index(high) + 1]
    clock = settings["clock_layers"]
    problems = []
    if (low, high) != ("M2", "M7"):
        problems.append(f"signal layers {low} to {high}, planned M2 to M7")
    if not set(clock) <= set(signal):
        problems.append(f"clock layers {clock} leave the signal range")
    if set(power) != {"M8", "M9"}:
        problems.append(f"power-only layers {power}, planned M8 and M9")
    for layer in power:
        for net, use in placed["special_layers"].get(layer, ()):
            if use not in ("POWER", "GROUND"):
                problems.append(f"{net} ({use}) is drawn on {layer}")
    for net, layers in placed["net_layers"].items():
        if layers - set(signal):
            problems.append(f"signal net {net} uses {sorted(layers - set(signal))}")
    for name, pin in placed["pins"].items():
        supply = pin["use"] in ("POWER", "GROUND")
        if pin["layer"] not in (power if supply else signal):
            problems.append(f"pin {name} on layer {pin['layer']}")
    missing = [layer for layer in power if layer not in placed["special_layers"]]
    if missing:
        problems.append(f"no supply straps on {', '.join(missing)}")
    results.report(not problems, "routing layer",
                   f"signals {low} to {high}, {' and '.join(power)} for supplies only"
                   + (f"; {problems[0]} ({len(problems)} problems)" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description="Check a placed layout against the floorplan and scan plan.")
    parser.add_argument("--settings", action="append", required=True,
                        help="flow settings, later files replacing earlier ones")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    arguments = parser.parse_args()

    results = Results()
    try:
        settings = read_settings(arguments.settings)
        masters, sites = read_lef(arguments.lef)
        floorplan = read_def(arguments.floorplan, sites)
        placed = floorplan if arguments.placed == arguments.floorplan else read_def(arguments.placed, sites)
        unknown = {component["master"] for design in (floorplan, placed)
                   for component in design["components"].values()} - set(masters)
        if unknown:
            raise ParseError(f"no LEF for {', '.join(sorted(unknown)[:5])}")
    except (OSError, ParseError, KeyError, ValueError, IndexError) as error:
        results.report(False, "input", f"{type(error).__name__}: {error}")
        return 1

    for check in (lambda: check_outline(results, settings, floorplan, masters),
                  lambda: check_macros(results, settings, placed, masters),
                  lambda: check_pins(results, settings, placed),
                  lambda: check_chains(results, settings, placed, masters),
                  lambda: check_layers(results, settings, placed)):
        try:
            check()
        except (KeyError, ValueError, IndexError, TypeError) as error:
            results.report(False, "input", f"{type(error).__name__}: {error}")
    print(f"{results.failures} checks failed" if results.failures else "layout checks passed")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
