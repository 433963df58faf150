#!/usr/bin/env python3

import argparse
import csv
import sys
from collections import defaultdict

from check_layout import ParseError, Results, read_settings

COLUMNS = ["corner", "clock", "pin", "master", "port", "early_ps", "late_ps"]
CLOCKS = ("clk_core", "clk_ring")


def read_table(path):
    registers = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise ParseError(f"{path}: header {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise ParseError(f"{path}:{number}: {len(row)} fields")
            record = dict(zip(COLUMNS, row))
            if record["clock"] == "-":
                raise ParseError(f"{path}:{number}: {record['pin']} has no rising clock arrival")
            record["arrival"] = (float(record["early_ps"]) + float(record["late_ps"])) / 2
            record["port"] = record["port"] == "1"
            registers.append(record)
    return registers


def main():
    parser = argparse.ArgumentParser(description="Clock arrival at the port registers against the mean.")
    parser.add_argument("--settings", action="append", required=True,
                        help="flow settings, later files replacing earlier ones")
    parser.add_argument("--table", action="append", required=True, help="one per corner")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--limit", type=float, default=30.0, help="ps from the mean")
    arguments = parser.parse_args()

    results = Results()
    registers = []
    try:
        macro = read_settings(arguments.settings)["macro_master"]
        for path in arguments.table:
            registers += read_table(path)
    except (OSError, ParseError, KeyError, ValueError) as error:
        results.report(False, "input", f"{type(error).__name__}: {error}")
        return 1

    # The macros lead the registers on purpose, and clock gates are no sinks
    # of the tree, so both stay out of the mean.
    groups = defaultdict(list)
    for record in registers:
        if record["master"] != macro and not record["master"].startswith("ICG"):
            groups[(record["corner"], record["clock"])].append(record)

    for corner in arguments.corners:
        for clock in CLOCKS:
            sinks = groups.get((corner, clock))
            if not sinks:
                results.report(False, "input", f"no {clock} registers at {corner}")
                continue
            mean = sum(record["arrival"] for record in sinks) / len(sinks)
            least = min(sinks, key=lambda record: record["arrival"])
            greatest = max(sinks, key=lambda record: record["arrival"])
            print(f"INFO insertion delay {corner} {clock}: mean {mean:.1f} ps over {len(sinks)} registers,"
                  f" least {least['arrival']:.1f} ps ({least['pin']}), greatest {greatest['arrival']:.1f} ps"
                  f" ({greatest['pin']})")

            ports = [record for record in sinks if record["port"]]
            if not ports:
                results.report(False, "port registers", f"{corner} {clock}: no register on a port path")
                continue
            early = min(ports, key=lambda record: record["arrival"])
            late = max(ports, key=lambda record: record["arrival"])
            worst = max(abs(early["arrival"] - mean), abs(late["arrival"] - mean))
            results.report(worst <= arguments.limit, "port registers",
                           f"{corner} {clock}: {early['arrival'] - mean:+.1f} ps ({early['pin']}) to"
                           f" {late['arrival'] - mean:+.1f} ps ({late['pin']}) from the mean,"
                           f" limit {arguments.limit:g} ps; registers on port paths: {len(ports)}")

    print(f"{results.failures} checks failed" if results.failures else "port clock checks passed")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
