#!/usr/bin/env python3
"""Write a copy of the RTL with one mutant of sign-off's draw applied at its site."""

import argparse
import pathlib
import shutil
import sys


def read_sites(path, number):
    sites = []
    for row in pathlib.Path(path).read_text().splitlines():
        if not row.strip() or row.startswith("#"):
            continue
        fields = row.split("\t")
        if len(fields) != 5:
            sys.exit(f"{path}: expected five tab-separated fields in {row!r}")
        if fields[0] == number:
            sites.append((fields[1], int(fields[2]), fields[3], fields[4]))
    if not sites:
        sys.exit(f"{path}: no site for mutant {number}")
    return sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sites", required=True)
    parser.add_argument("--number", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    output = pathlib.Path(args.output)
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(args.rtl, output)

    # The text must stand exactly once on the line that the report names, so
    # an RTL that has moved fails here instead of giving another mutant.
    for name, line, text, mutant in read_sites(args.sites, args.number):
        path = output / name
        lines = path.read_text().split("\n")
        if line > len(lines) or lines[line - 1].count(text) != 1:
            sys.exit(f"{path}:{line}: {text!r} is not on this line once")
        lines[line - 1] = lines[line - 1].replace(text, mutant)
        path.write_text("\n".join(lines))
        print(f"mutant {args.number}: {name}:{line}: {text!r} -> {mutant!r}")


if __name__ == "__main__":
    main()
