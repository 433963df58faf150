#!/usr/bin/env python3
"""Spread a released layout's pins over a smaller outline, in their order."""

import argparse
import re
import sys

from check_layout import ParseError, read_settings


def read_start(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not (units and die and section):
        raise ParseError(f"{path} lacks UNITS, DIEAREA or PINS")
    tracks = {}
    for direction, start, step, layer in re.findall(
            r"\nTRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", text):
        tracks.setdefault((layer, direction), (int(start), int(step)))
    pins = []
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)\s", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        if not (shape and place and direction) or entry.count("+ LAYER") != 1:
            raise ParseError(f"pin {name.group(1)} has no single layer shape placed north")
        pins.append({"name": name.group(1), "direction": direction.group(1), "layer": shape.group(1),
                     "shape": tuple(int(v) for v in shape.groups()[1:]),
                     "x": int(place.group(1)), "y": int(place.group(2))})
    if not pins:
        raise ParseError(f"{path} has no signal pins")
    return int(units.group(1)), tuple(int(v) for v in die.groups()), tracks, pins


def edge_of(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="the released layout's DEF")
    parser.add_argument("--settings", action="append", required=True,
                        help="flow settings, later files replacing earlier ones")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        units, old_die, tracks, pins = read_start(arguments.start)
        margin = round(float(settings["core_margin"]) * units)
        new_core = (round(float(settings["core_width"]) * units), round(float(settings["core_height"]) * units))
    except (OSError, ParseError, KeyError, ValueError) as error:
        print(f"FAIL input: {type(error).__name__}: {error}")
        return 1

    new_die = (0, 0, new_core[0] + 2 * margin, new_core[1] + 2 * margin)
    old_core = (old_die[2] - old_die[0] - 2 * margin, old_die[3] - old_die[1] - 2 * margin)
    edges = {"north": [], "south": [], "east": [], "west": []}
    for pin in pins:
        edges[edge_of(pin, old_die)].append(pin)

    failures = 0
    lines = []
    for edge, members in edges.items():
        along, across = ("x", "y") if edge in ("north", "south") else ("y", "x")
        axis = 0 if along == "x" else 1
        direction = "X" if along == "x" else "Y"
        scale = new_core[axis] / old_core[axis]
        members.sort(key=lambda pin: pin[along])
        if len({pin[along] for pin in members}) != len(members):
            print(f"FAIL {edge}: two pins share a place along the edge, so their order is not defined")
            failures += 1
            continue
        # The start's closest pair of pins on one layer sets that layer's spacing.
        spacing = {}
        last = {}
        for pin in members:
            layer = pin["layer"]
            if layer in last:
                gap = pin[along] - last[layer]
                spacing[layer] = min(spacing.get(layer, gap), gap)
            last[layer] = pin[along]
        # Each pin keeps its edge, layer, shape and distance from the edge. Its
        # place along the edge is scaled with the core and moved up to the
        # first track of its layer past the pin before it, of any layer, and
        # at least the start's spacing past the last pin of its own layer.
        # The platform lays the tracks from the die's origin, so the start's
        # tracks serve.
        previous = None
        last = {}
        worst_shift = 0
        for pin in members:
            layer = pin["layer"]
            if (layer, direction) not in tracks:
                print(f"FAIL {edge}: no {direction} tracks of {layer} in the start layout")
                return 1
            offset, step = tracks[(layer, direction)]
            target = margin + (pin[along] - margin) * scale
            low = target
            if previous is not None:
                low = max(low, previous + 1)
            if layer in last:
                low = max(low, last[layer] + spacing.get(layer, 2 * step))
            index = -(-(low - offset) // step) if low > offset else 0
            place = int(offset + index * step)
            worst_shift = max(worst_shift, place - target)
            previous = place
            last[layer] = place
            new = dict(pin)
            new[along] = place
            # North and east pins keep their distance from the moved edge.
            if edge == "north":
                new["y"] = pin["y"] - old_die[3] + new_die[3]
            elif edge == "east":
                new["x"] = pin["x"] - old_die[2] + new_die[2]
            lines.append(new)
        end = previous
        limit = new_die[2 + axis]
        print(f"{edge}: {len(members)} pins, scale {scale:.4f}, largest shift past the scaled place"
              f" {worst_shift / units:.3f} um, last pin at {end / units:.3f} um of {limit / units:.3f} um")
        if end + max(abs(v) for v in pin["shape"]) > limit:
            print(f"FAIL {edge}: the pins run past the die's edge")
            failures += 1

    if failures:
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("# Written by scripts/spread_pins.py from the start layout's pins.\n")
        handle.write(f"VERSION 5.8 ;\nUNITS DISTANCE MICRONS {units} ;\n")
        handle.write(f"DIEAREA ( {new_die[0]} {new_die[1]} ) ( {new_die[2]} {new_die[3]} ) ;\n")
        handle.write(f"\nPINS {len(lines)} ;\n")
        for pin in lines:
            x1, y1, x2, y2 = pin["shape"]
            handle.write(f"    - {pin['name']} + NET {pin['name']} + DIRECTION {pin['direction']} + USE SIGNAL\n"
                         f"      + PORT\n        + LAYER {pin['layer']} ( {x1} {y1} ) ( {x2} {y2} )\n"
                         f"        + PLACED ( {pin['x']} {pin['y']} ) N ;\n")
        handle.write("END PINS\nEND DESIGN\n")
    print(f"{len(lines)} pins written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
