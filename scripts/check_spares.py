#!/usr/bin/env python3

import argparse
import math
import re
import sys
from collections import defaultdict

from check_layout import ParseError, Results, component_box, read_def, read_lef, read_settings

SPARE = re.compile(r"spare_(\d+)_(\d+)_\S+$")
KIND = re.compile(r"(NAND|NOR|XNOR|XOR|AOI|OAI|AO|OA|MAJ|INV|AND|OR|BUF|HB)")
# An AO22 with the group's inverter on its select stands in for the
# multiplexer, which ASAP7 lacks.
GATE_KINDS = ("NAND", "NOR", "AOI", "OAI", "AO", "OA", "MAJ", "INV")
REPEATER = re.compile(r"(BUF|HB|INV)")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.components = design["components"]
        self.net_of = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance != "PIN":
                    self.net_of[(instance, pin)] = net
        self.sources = {}

    def master(self, instance):
        return self.components[instance]["master"]

    def direction(self, instance, pin):
        master = self.masters.get(self.master(instance))
        return master["pins"].get(pin, {}).get("direction", "") if master else ""

    def driver(self, net):
        """('PIN', port) for an input port, else the instance and pin that drive the net."""
        port = None
        for instance, pin in self.design["nets"].get(net, ()):
            if instance == "PIN":
                port = port or ("PIN", pin)
            elif self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return port

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.design["nets"].get(net, ())
                if instance == "PIN" or self.direction(instance, pin) == "INPUT"]

    def upstream(self, net, through=REPEATER, input_pins=("A",)):
        """Instances passed from the net back to its source, and the source:
        a port, or the first driver that is not a repeater."""
        passed = []
        while net is not None and len(passed) < 64:
            source = self.driver(net)
            if source is None or source[0] == "PIN":
                return passed, source
            instance = source[0]
            if not through.match(self.master(instance)):
                return passed, source
            passed.append(instance)
            net = next((self.net_of[(instance, pin)] for pin in input_pins if (instance, pin) in self.net_of), None)
        return passed, None

    def clock_source(self, net):
        """Port at the root of a clock net and the instances on the way there."""
        if net not in self.sources:
            self.sources[net] = self.upstream(net, re.compile(r"(BUF|HB|INV|ICG)"), ("CLK", "A"))
        return self.sources[net]

    def downstream(self, net, depth=0):
        """Loads reached through repeaters."""
        found = []
        for instance, pin in self.loads(net):
            if instance != "PIN" and REPEATER.match(self.master(instance)) and depth < 16:
                found += self.downstream(self.net_of.get((instance, "Y")), depth + 1)
            else:
                found.append((instance, pin))
        return found


def tile_grid(design, tile):
    rows = design["rows"]
    if not rows:
        raise ParseError("the layout has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    step = round(tile * design["units"])
    columns = math.ceil((core[2] - core[0]) / step)
    rows = math.ceil((core[3] - core[1]) / step)
    boxes = {}
    for column in range(columns):
        for row in range(rows):
            x, y = core[0] + column * step, core[1] + row * step
            boxes[(column, row)] = (x, y, min(x + step, core[2]), min(y + step, core[3]))
    return core, step, boxes


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def macro_share(tile, macros):
    """Share of the tile under macros and their halos, counted once where
    the halos of neighbours overlap."""
    clipped = [(max(box[0], tile[0]), max(box[1], tile[1]), min(box[2], tile[2]), min(box[3], tile[3]))
               for box in macros]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    edges = sorted({x for box in clipped for x in (box[0], box[2])})
    covered = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        top = None
        for bottom, upper in spans:
            start = bottom if top is None else max(bottom, top)
            if upper > start:
                covered += (right - left) * (upper - start)
            top = upper if top is None else max(top, upper)
    return covered / ((tile[2] - tile[0]) * (tile[3] - tile[1]))


def kind(master):
    match = KIND.match(master)
    return match.group(1) if match else master


def first(problems):
    """The first problem, and how many more there are."""
    if not problems:
        return ""
    return f"; {problems[0]}" + (f" and {len(problems) - 1} more" if len(problems) > 1 else "")


def main():
    parser = argparse.ArgumentParser(description="Spare groups of the routed layout.")
    parser.add_argument("--settings", action="append", required=True,
                        help="flow settings, later files replacing earlier ones")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spill", type=float, default=4.0, help="um a cell may stand past a crowded tile")
    arguments = parser.parse_args()

    results = Results()
    try:
        settings = read_settings(arguments.settings)
        masters, sites = read_lef(arguments.lef)
        design = read_def(arguments.layout, sites)
        unknown = {component["master"] for component in design["components"].values()} - set(masters)
        if unknown:
            raise ParseError(f"no LEF for {', '.join(sorted(unknown)[:5])}")
        core, step, tiles = tile_grid(design, float(settings["spare_tile"]))
    except (OSError, ParseError, KeyError, ValueError, IndexError) as error:
        results.report(False, "input", f"{type(error).__name__}: {error}")
        return 1

    netlist = Netlist(design, masters)
    units = design["units"]
    components = design["components"]

    def tile_of(component):
        x, y, _ = component["placement"]
        return ((x - core[0]) // step, (y - core[1]) // step)

    # GROUPS
    groups = defaultdict(list)
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            groups[(int(match.group(1)), int(match.group(2)))].append(name)
    missing = sorted(set(tiles) - set(groups))
    stray = sorted(set(groups) - set(tiles))
    columns = max(column for column, _ in tiles) + 1
    results.report(not missing and not stray, "spare tiles",
                   f"{len(set(groups) & set(tiles))} of {len(tiles)} tiles of {step / units:g} um"
                   f" ({columns} x {len(tiles) // columns}) hold a group"
                   + (f"; none in {', '.join(f'{c}_{r}' for c, r in missing[:4])}" if missing else "")
                   + (f"; groups off the grid: {', '.join(f'{c}_{r}' for c, r in stray[:4])}" if stray else ""))

    # CONTENTS
    flops = {}
    gates = {}
    wrong = []
    for key, names in sorted(groups.items()):
        flops[key] = [name for name in names if netlist.master(name).startswith("SDF")]
        gates[key] = [name for name in names if not netlist.master(name).startswith(("SDF", "TIE"))]
        kinds = {kind(netlist.master(name)) for name in gates[key]}
        lacking = [kind for kind in GATE_KINDS if kind not in kinds]
        if len(flops[key]) != 2:
            wrong.append(f"spare_{key[0]}_{key[1]} has {len(flops[key])} scan flops")
        if not 10 <= len(gates[key]) <= 14 or lacking:
            wrong.append(f"spare_{key[0]}_{key[1]} has {len(gates[key])} gates"
                         + (f" and no {', '.join(lacking)}" if lacking else ""))
    sizes = sorted({len(names) for names in gates.values()})
    results.report(not wrong and bool(groups), "spare contents",
                   f"{len(groups)} groups of {'/'.join(map(str, sizes))} gates of {len(GATE_KINDS)} kinds"
                   " and 2 scan flops" + first(wrong))

    # PLACEMENT
    # A group whose tile is mostly macro stands in the channel beside the
    # macros, and legalizing may push a cell of it a little past the tile edge.
    spill = round(arguments.spill * units)
    halo = round(float(settings["macro_halo"]) * units)
    macros = [component_box(component, masters, units) for component in components.values()
              if masters[component["master"]]["class"].startswith("BLOCK") and component["placement"]]
    macros = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in macros]
    outside = []
    spilled = []
    for key, names in sorted(groups.items()):
        if key not in tiles:
            continue
        tile = tiles[key]
        widened = (tile[0] - spill, tile[1] - spill, tile[2] + spill, tile[3] + spill)
        for name in names:
            component = components[name]
            if component["placement"] is None:
                outside.append(f"{name} is not placed")
                continue
            box = component_box(component, masters, units)
            if inside(box, tile):
                continue
            if inside(box, widened) and macro_share(tile, macros) > 0.5:
                spilled.append(name)
            else:
                outside.append(f"{name} lies outside its tile")
    cells = sum(len(names) for names in groups.values())
    results.report(not outside, "spare placement",
                   f"{cells - len(outside) - len(spilled)} of {cells} spare cells, ties included, inside their tile,"
                   f" {len(spilled)} within {arguments.spill:g} um of a tile that is mostly macro"
                   + (f" ({spilled[0]})" if spilled else "")
                   + first(outside))

    # CLOCKS
    # A tile holds ring logic when a register on clk_ring, spares aside, has
    # its origin in it, as the groups were planned.
    ring_tiles = set()
    for name, component in components.items():
        master = masters[component["master"]]
        if SPARE.match(name) or master["class"].startswith("BLOCK") or "CLK" not in master["pins"] \
                or (name, "CLK") not in netlist.net_of or netlist.master(name).startswith("ICG"):
            continue
        _, source = netlist.clock_source(netlist.net_of[(name, "CLK")])
        if source == ("PIN", "clk_ring") and component["placement"]:
            ring_tiles.add(tile_of(component))
    faults = []
    leaves = 0
    alone = 0
    spare_leaves = set()
    for key, names in sorted(flops.items()):
        wanted = ["clk_core", "clk_ring"] if key in ring_tiles else ["clk_core", "clk_core"]
        found = []
        for flop in names:
            net = netlist.net_of.get((flop, "CLK"))
            passed, source = netlist.clock_source(net) if net else ([], None)
            port = source[1] if source and source[0] == "PIN" else None
            found.append(port)
            gated = [instance for instance in passed if netlist.master(instance).startswith("ICG")]
            sinks = [instance for instance, pin in netlist.loads(net) if pin == "CLK" and not SPARE.match(instance)] \
                if net else []
            if port is None:
                faults.append(f"{flop} CLK reaches no clock port")
            elif gated:
                faults.append(f"{flop} CLK is behind the clock gate {gated[0]}")
            elif not passed or not re.match(r"(BUF|HB)", netlist.master(passed[0])):
                faults.append(f"{flop} CLK is not driven by a clock buffer")
            else:
                leaves += 1
                if not sinks:
                    spare_leaves.add(net)
                    alone += 1
        if sorted(found, key=str) != sorted(wanted):
            faults.append(f"spare_{key[0]}_{key[1]} flops are on {' and '.join(map(str, found))},"
                          f" planned {' and '.join(wanted)}")
    flop_count = sum(len(names) for names in flops.values())
    ring_groups = sum(1 for key in flops if key in ring_tiles)
    results.report(not faults and flop_count > 0, "spare clocks",
                   f"{leaves} of {flop_count} spare flops on free-running leaves ({alone} of them on"
                   f" {len(spare_leaves)} leaves that drive spare flops alone), {ring_groups} groups in ring tiles"
                   " with a flop on clk_ring"
                   + first(faults))

    # SCAN
    unchained = []
    for names in flops.values():
        for flop in names:
            _, source = netlist.upstream(netlist.net_of.get((flop, "SI")))
            if source is None:
                chained_in = False
            elif source[0] == "PIN":
                chained_in = source[1].startswith("scan_in")
            else:
                chained_in = netlist.master(source[0]).startswith("SDF") and source[1] == "QN"
            following = netlist.downstream(netlist.net_of.get((flop, "QN")))
            chained_out = any(pin == "SI" and netlist.master(instance).startswith("SDF")
                              or instance == "PIN" and pin.startswith("scan_out") for instance, pin in following)
            _, enable = netlist.upstream(netlist.net_of.get((flop, "SE")))
            if not chained_in:
                unchained.append(f"{flop} SI is not driven from a chain")
            elif not chained_out:
                unchained.append(f"{flop} QN feeds no scan input")
            elif enable != ("PIN", "scan_en"):
                unchained.append(f"{flop} SE is not on the scan_en tree")
    results.report(not unchained and flop_count > 0, "spare scan",
                   f"{flop_count - len(unchained)} of {flop_count} spare flops between two chain links, SE on scan_en"
                   + first(unchained))

    # TIES
    loose = []
    inputs = 0
    for key in groups:
        for name in gates[key] + flops[key]:
            pins = masters[netlist.master(name)]["pins"]
            for pin, info in pins.items():
                if info["direction"] != "INPUT" or info["use"] != "SIGNAL":
                    continue
                if netlist.master(name).startswith("SDF") and pin != "D":
                    continue
                inputs += 1
                net = netlist.net_of.get((name, pin))
                source = netlist.driver(net) if net else None
                if source is None or source[0] == "PIN" or not netlist.master(source[0]).startswith("TIE"):
                    loose.append(f"{name}/{pin} is not tied")
    results.report(not loose and inputs > 0, "spare ties",
                   f"{inputs - len(loose)} of {inputs} gate and flop data inputs on a tie cell"
                   + first(loose))

    print(f"{results.failures} checks failed" if results.failures else "spare checks passed")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
