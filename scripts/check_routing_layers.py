#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

from check_layout import (LAYER_ORDER, ParseError, Results, component_box, def_statements, option, read_lef,
                          read_settings)

METAL = re.compile(r"M\d+$")
ROUTE_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


# VIAS

def read_lef_vias(paths):
    vias = {}
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) > 1:
                    current = words[1]
                    vias[current] = set()
                elif current and words[0] == "LAYER" and METAL.match(words[1]):
                    vias[current].add(words[1])
                elif current and words[0] == "END" and words[1:2] == [current]:
                    current = None
    return vias


def def_via_layers(statement):
    layers = set()
    for index, token in enumerate(statement[:-1]):
        if token == "LAYERS":
            layers |= {word for word in statement[index + 1:index + 4] if METAL.match(word)}
        elif token in ("RECT", "POLYGON") and METAL.match(statement[index + 1]):
            layers.add(statement[index + 1])
    return layers


# WIRING

def route_elements(statement):
    """The wiring of a net, one dict per path: layer, shape, points, vias
    with their points, and patches as boxes."""
    elements = []
    current = None
    index = 0
    while index < len(statement):
        token = statement[index]
        if (token in ROUTE_START and statement[index - 1] == "+") or (token == "NEW" and current is not None):
            current = {"layer": statement[index + 1], "shape": "", "points": [], "vias": [], "patches": []}
            elements.append(current)
            index += 2
        elif current is None:
            index += 1
        elif token == "+":
            if statement[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if statement[index + 1] == "SHAPE":
                    current["shape"] = statement[index + 2]
                index += 3
            else:
                current = None
                index += 1
        elif token == "(":
            end = statement.index(")", index)
            values = statement[index + 1:end]
            previous = current["points"][-1] if current["points"] else None
            if len(values) not in (2, 3) or ("*" in values[:2] and previous is None):
                raise ParseError(f"unparsed point ( {' '.join(values)} )")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            current["points"].append((x, y))
            index = end + 1
        elif token == "RECT":
            end = statement.index(")", index)
            offsets = [int(value) for value in statement[index + 2:end]]
            x, y = current["points"][-1]
            current["patches"].append((x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))
            index = end + 1
        elif token == "VIRTUAL":
            index = statement.index(")", index) + 1
        elif token in ("MASK", "TAPERRULE"):
            index += 2
        elif token == "TAPER" or (re.fullmatch(r"\d+", token) and not current["points"]):
            index += 1
        else:
            if not current["points"]:
                raise ParseError(f"via {token} without a point")
            current["vias"].append((token, current["points"][-1]))
            index += 1
    return elements


def first(problems):
    """The first problem, and how many more there are."""
    if not problems:
        return ""
    return f"; {problems[0]}" + (f" and {len(problems) - 1} more" if len(problems) > 1 else "")


def main():
    parser = argparse.ArgumentParser(description="Routing layers of signal, clock and supply nets.")
    parser.add_argument("--settings", action="append", required=True,
                        help="flow settings, later files replacing earlier ones")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--rail-layers", nargs="+", default=["M1", "M2"])
    parser.add_argument("--strap-layers", nargs="+", default=["M5"], help="besides the power layers")
    arguments = parser.parse_args()

    results = Results()
    try:
        settings = read_settings(arguments.settings)
        low, high = settings["signal_layers"]
        signal = set(LAYER_ORDER[LAYER_ORDER.index(low):LAYER_ORDER.index(high) + 1])
        power = set(settings["power_layers"])
        straps = power | set(arguments.strap_layers)
        rails = set(arguments.rail_layers)
        masters, _ = read_lef(arguments.lef)
        vias = read_lef_vias(arguments.lef)
        units = 1000.0
        components = {}
        signal_nets = {}
        supply_nets = {}
        for section, statement in def_statements(arguments.layout):
            if section is None and statement[0] == "UNITS":
                units = float(statement[3])
            elif section == "VIAS":
                vias[statement[1]] = def_via_layers(statement)
            elif section == "COMPONENTS":
                placement = next((option(statement, key) for key in ("PLACED", "FIXED", "FIRM", "COVER")
                                  if option(statement, key)), None)
                components[statement[1]] = {
                    "master": statement[2],
                    "placement": (int(placement[1]), int(placement[2]), placement[4]) if placement else None}
            elif section in ("NETS", "SPECIALNETS"):
                use = (option(statement, "USE") or ["SIGNAL"])[0]
                try:
                    elements = route_elements(statement)
                except (ParseError, ValueError, IndexError) as error:
                    raise ParseError(f"net {statement[1]}: {error}")
                connections = []
                index = 2
                while index + 3 < len(statement) and statement[index] == "(":
                    connections.append((statement[index + 1], statement[index + 2]))
                    index += 4
                target = signal_nets if section == "NETS" else supply_nets
                target[statement[1]] = (use, connections, elements)
    except (OSError, ParseError, KeyError, ValueError, IndexError) as error:
        results.report(False, "input", f"{type(error).__name__}: {error}")
        return 1

    def via_layers(name):
        if name not in vias:
            raise ParseError(f"via {name} is defined neither in the LEF nor in the DEF")
        return vias[name]

    # SIGNAL AND CLOCK NETS
    # M1 serves only to reach cell pins, so every piece of M1 wiring must lie
    # inside a cell on the same net.
    off_range = []
    off_cell = []
    layer_use = Counter()
    landings = 0
    pieces = 0
    routed = Counter()
    bare = 0
    try:
        for net, (use, connections, elements) in signal_nets.items():
            if not elements:
                bare += 1
                continue
            routed[use] += 1
            cells = [component_box(components[instance], masters, units) for instance, _ in connections
                     if instance != "PIN" and components.get(instance, {}).get("placement")]
            layers = set()
            first_metal = []
            for element in elements:
                layer = element["layer"]
                if len(element["points"]) > 1 or element["patches"]:
                    layers.add(layer)
                    layer_use[layer] += 1
                if layer == "M1":
                    points = element["points"]
                    first_metal += [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
                                    for a, b in zip(points, points[1:])]
                    first_metal += element["patches"]
                for name, (x, y) in element["vias"]:
                    touched = via_layers(name)
                    layers |= touched
                    if "M1" in touched:
                        first_metal.append((x, y, x, y))
                        landings += 1
            pieces += len(first_metal)
            if layers - signal - {"M1"}:
                off_range.append(f"{net} ({use.lower()}) on {', '.join(sorted(layers - signal - {'M1'}))}")
            for box in first_metal:
                if not any(cell[0] <= box[0] and cell[1] <= box[1] and box[2] <= cell[2] and box[3] <= cell[3]
                           for cell in cells):
                    off_cell.append(f"{net} leaves its cells at ({box[0] / units:.3f}, {box[1] / units:.3f})")
    except (ParseError, KeyError) as error:
        results.report(False, "input", f"{type(error).__name__}: {error}")
        return 1
    if not routed:
        results.report(False, "signal layers", "no routed signal or clock net")
    else:
        results.report(not off_range, "signal layers",
                       f"{routed['SIGNAL']} signal and {routed['CLOCK']} clock nets routed, {low} to {high} allowed"
                       f" (wire paths: {', '.join(f'{layer} {layer_use[layer]}' for layer in sorted(layer_use))}),"
                       f" {bare} nets without wiring" + first(off_range))
        results.report(not off_cell, "M1 wiring",
                       f"{pieces - len(off_cell)} of {pieces} pieces of M1 wiring inside a cell of their net"
                       f" ({landings} via landings, {pieces - landings} wires or patches)" + first(off_cell))

    # SUPPLY NETS
    strays = []
    kinds = Counter()
    power_use = defaultdict(set)
    try:
        for net, (use, _, elements) in supply_nets.items():
            if use not in ("POWER", "GROUND"):
                strays.append(f"{net} is a {use.lower()} net in the special wiring")
            for element in elements:
                layer = element["layer"]
                touched = {layer} if len(element["points"]) > 1 or element["patches"] else set()
                for name, _ in element["vias"]:
                    touched |= via_layers(name)
                for metal in touched & power:
                    power_use[metal].add(net)
                if len(element["points"]) < 2 or element["shape"] == "DRCFILL":
                    continue
                kinds[(element["shape"] or "wire", layer)] += 1
                allowed = rails if element["shape"] == "FOLLOWPIN" else straps
                if layer not in allowed:
                    strays.append(f"{net} has a {(element['shape'] or 'wire').lower()} on {layer}")
    except (ParseError, KeyError) as error:
        results.report(False, "input", f"{type(error).__name__}: {error}")
        return 1
    results.report(bool(supply_nets) and not strays, "supply layers",
                   f"{', '.join(sorted(supply_nets)) or 'no supply nets'}: "
                   + ", ".join(f"{kind.lower()} {layer} {count}" for (kind, layer), count in sorted(kinds.items()))
                   + f"; rails allowed on {' '.join(sorted(rails))}, straps on {' '.join(sorted(straps))}"
                   + first(strays))

    # POWER LAYERS
    # Signal wiring on these layers is caught above. Here each must carry
    # every supply net and no other special net.
    supplies = {net for net, (use, _, _) in supply_nets.items() if use in ("POWER", "GROUND")}
    problems = [f"{layer} holds {', '.join(sorted(power_use[layer] - supplies))}" for layer in sorted(power)
                if power_use[layer] - supplies]
    problems += [f"{layer} lacks {', '.join(sorted(supplies - power_use[layer]))}" for layer in sorted(power)
                 if supplies - power_use[layer]]
    results.report(bool(supplies) and not problems, "power layers",
                   f"{' and '.join(sorted(power))} carry {', '.join(sorted(supplies))} only"
                   + (f"; {problems[0]}" if problems else ""))

    print(f"{results.failures} checks failed" if results.failures else "routing layer checks passed")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
