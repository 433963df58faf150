#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

from check_layout import ParseError, Results, read_def, read_lef

THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LEFT_OUT = {"CORE SPACER": "fill", "CORE WELLTAP": "tap"}


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in the routed layout.")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    results = Results()
    try:
        masters, sites = read_lef(arguments.lef)
        design = read_def(arguments.layout, sites)
    except (OSError, ParseError, KeyError, ValueError, IndexError) as error:
        results.report(False, "input", f"{type(error).__name__}: {error}")
        return 1

    # COUNT
    # Fill, decap and tap cells are left out, and so are the macros, which
    # have no threshold of their own. Tie, clock-tree and spare cells count.
    counts = Counter()
    left_out = Counter()
    unknown = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            unknown.append(f"{name} ({component['master']} has no LEF)")
            continue
        kind = "macro" if master["class"].startswith("BLOCK") else LEFT_OUT.get(master["class"])
        if kind == "fill" and component["master"].startswith("DECAP"):
            kind = "decap"
        if kind:
            left_out[kind] += 1
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", component["master"])
        if match is None:
            unknown.append(f"{name} ({component['master']})")
            continue
        counts[THRESHOLDS[match.group(1)]] += 1
    if unknown:
        results.report(False, "input", f"{len(unknown)} cells of no known threshold, such as {unknown[0]}")
    total = sum(counts.values())
    if total == 0:
        results.report(False, "input", "no standard cells in the layout")
        return 1

    share = 100 * counts["SLVT"] / total
    results.report(share <= arguments.limit, "SLVT share",
                   f"{share:.2f}% ({counts['SLVT']} of {total} cells; RVT {counts['RVT']}, LVT {counts['LVT']}),"
                   f" limit {arguments.limit:g}%; left out: {left_out['fill']} fill, {left_out['decap']} decap,"
                   f" {left_out['tap']} tap,"
                   f" {left_out['macro']} macros")

    print(f"{results.failures} checks failed" if results.failures else "threshold checks passed")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
