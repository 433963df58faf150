#!/usr/bin/env python3

import argparse
import sys

from check_layout import ParseError, Results, read_def, read_lef, read_settings


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise ParseError("the layout has no rows")
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def areas(design, masters):
    """Cell, tap and macro area in um2, and the core area, with fill left out."""
    totals = {"cells": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise ParseError(f"no LEF for {component['master']} ({name})")
        area = master["size"][0] * master["size"][1]
        kind = master["class"]
        if kind.startswith("BLOCK"):
            totals["macros"] += area
        elif kind == "CORE SPACER":
            totals["fill"] += area
        elif kind == "CORE WELLTAP":
            totals["taps"] += area
        elif kind.startswith("CORE"):
            totals["cells"] += area
        else:
            raise ParseError(f"{name} is a {component['master']} of class '{kind}'")
    box = core_box(design)
    totals["core"] = (box[2] - box[0]) * (box[3] - box[1]) / design["units"] ** 2
    return totals


def main():
    parser = argparse.ArgumentParser(description="Utilization of the floorplan and of the routed layout.")
    parser.add_argument("--settings", action="append", required=True,
                        help="flow settings, later files replacing earlier ones")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--tolerance", type=float, default=0.5, help="points either side of the target")
    arguments = parser.parse_args()

    results = Results()
    try:
        target = 100 * float(read_settings(arguments.settings)["utilization"])
        masters, sites = read_lef(arguments.lef)
        start = areas(read_def(arguments.floorplan, sites), masters)
        end = areas(read_def(arguments.final, sites), masters)
    except (OSError, ParseError, KeyError, ValueError, IndexError) as error:
        results.report(False, "input", f"{type(error).__name__}: {error}")
        return 1

    # START
    # Taps are left out here, since the outline was sized before they were
    # inserted.
    utilization = 100 * (start["cells"] + start["macros"]) / start["core"]
    results.report(abs(utilization - target) <= arguments.tolerance, "start utilization",
                   f"{utilization:.2f}% ({start['cells']:.1f} um2 cells, {start['macros']:.1f} um2 macros"
                   f" over {start['core']:.1f} um2 core), target {target:.0f}% +-{arguments.tolerance} points")

    # END
    # Counted as the placement figures of sign-off count it: cells, taps and
    # macros over the core, without fill. No limit applies to it.
    utilization = 100 * (end["cells"] + end["taps"] + end["macros"]) / end["core"]
    print(f"INFO end utilization: {utilization:.2f}% ({end['cells']:.1f} um2 cells, {end['taps']:.1f} um2 taps,"
          f" {end['macros']:.1f} um2 macros over {end['core']:.1f} um2 core; {end['fill']:.1f} um2 fill"
          " left out), no limit")
    if abs(end["core"] - start["core"]) > 0.01:
        results.report(False, "core", f"the routed core is {end['core']:.1f} um2,"
                       f" the floorplan's {start['core']:.1f} um2")

    print(f"{results.failures} checks failed" if results.failures else "utilization checks passed")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
