#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

LINE = re.compile(r"^(worst slack|tns) (max|min) (-?\d+(?:\.\d+)?)$")


def read_report(path):
    figures = {}
    text = pathlib.Path(path).read_text()
    for line in text.splitlines():
        if not line.strip():
            continue
        match = LINE.match(line.strip())
        if not match:
            raise ValueError(f"{path}: unparsed line: {line!r}")
        figures[(match[1], match[2])] = float(match[3])
    return figures


def pending_keys(path):
    keys = set()
    file = pathlib.Path(path)
    if file.exists():
        for line in file.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        figures = {**read_report(args.setup), **read_report(args.hold)}
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    listed = pending_keys(args.pending)
    failed = False
    for kind, side in (("setup", "max"), ("hold", "min")):
        key = f"flow_{args.stage}_{kind}"
        if ("worst slack", side) not in figures or ("tns", side) not in figures:
            print(f"FAIL {key}: the report has no {kind} figures")
            failed = True
            continue
        worst = figures[("worst slack", side)]
        total = figures[("tns", side)]
        if worst >= 0:
            print(f"PASS {key}: worst {worst} ps, TNS {total} ps")
        elif key in listed:
            print(f"OPEN {key}: worst {worst} ps, TNS {total} ps, listed in {args.pending}")
        else:
            print(f"FAIL {key}: worst {worst} ps, TNS {total} ps")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
