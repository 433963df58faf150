#!/usr/bin/env python3
"""Write a copy of a macro's Liberty view without its internal power groups.

The specification counts each active register-file macro at a fixed power,
which the sign-off configuration adds to each instance. The platform's
stand-in view also states an energy for every clock edge, which would count
the macro twice, so the power run reads this copy. Timing is unchanged.
"""

import argparse
import os
import pathlib
import re
import sys


def strip_groups(text, name):
    """Remove every group 'name () { ... }', counting braces."""
    pattern = re.compile(rf"\b{name}\s*\([^)]*\)\s*\{{")
    pieces = []
    position = 0
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError(f"unbalanced braces in a {name} group")
        pieces.append(text[position:match.start()])
        position = index
        removed += 1
    pieces.append(text[position:])
    return "".join(pieces), removed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.lib).read_text()
    stripped, removed = strip_groups(text, "internal_power")
    if removed == 0:
        print(f"macro_power_view.py: no internal power group in {arguments.lib}", file=sys.stderr)
        return 1
    if stripped.count("{") != stripped.count("}"):
        print("macro_power_view.py: the copy has unbalanced braces", file=sys.stderr)
        return 1
    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    # Written beside the view and renamed over it, since a sign-off run of
    # another revision may be reading it, and named for the process, since
    # another revision's make may be writing it too.
    partial = output.with_name(f"{output.name}.{os.getpid()}.partial")
    partial.write_text(stripped)
    partial.replace(output)
    print(f"{output}: {removed} internal power groups left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
