#!/usr/bin/env python3
"""Hold the routed layout to the flow's own stage checks."""

import argparse
import json
import pathlib
import re
import sys

FINDING = re.compile(r"^Warning: There (?:is|are) (\d+) (.+?)\.$")
COUNT = re.compile(r"^(unrouted nets|unconnected supply pins|misplaced macros)\s+(\d+)(?: of (\d+))?$")
DRC = re.compile(r"^router DRC violations\s+(\d+)$")


class Results:
    def __init__(self):
        self.failed = False

    def report(self, status, name, detail):
        if status == "FAIL":
            self.failed = True
        print(f"{status} {name}: {detail}")


def reset_ports(design_path):
    design = json.loads(pathlib.Path(design_path).read_text())
    resets = [design["reset"]] + list(design.get("more_resets") or [])
    return {reset["port"] for reset in resets if reset}


def check_setup_blocks(results, lines, resets):
    """Judge the timing setup findings of each mode."""
    modes = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.startswith("timing setup of "):
            index += 1
            continue
        mode = line.split()[-1]
        modes += 1
        index += 1
        findings = []
        while index < len(lines) and not COUNT.match(lines[index]) and not lines[index].startswith("timing setup of "):
            match = FINDING.match(lines[index])
            if match:
                findings.append([int(match[1]), match[2], []])
            elif lines[index].startswith("  ") and findings:
                findings[-1][2].append(lines[index].strip())
            elif lines[index].strip():
                results.report("FAIL", f"timing setup {mode}", f"unparsed line {lines[index]!r}")
            index += 1
        bad = []
        for count, text, names in findings:
            if text == "input ports missing set_input_delay" and names and set(names) <= resets:
                continue
            bad.append(f"{count} {text} ({', '.join(names[:5])})")
        if bad:
            results.report("FAIL", f"timing setup {mode}", "; ".join(bad))
        else:
            results.report("PASS", f"timing setup {mode}",
                           "no unconstrained endpoint, unclocked register or loop; "
                           "resets without input delay: " + ", ".join(sorted(resets)))
    if modes == 0:
        results.report("FAIL", "timing setup", "no mode in the report")


def check_counts(results, lines):
    seen = set()
    for index, line in enumerate(lines):
        match = COUNT.match(line)
        if not match:
            continue
        name, count, total = match[1], int(match[2]), match[3]
        seen.add(name)
        objects = []
        for follow in lines[index + 1:index + 6]:
            if not follow.strip() or COUNT.match(follow) or follow == "end of checks":
                break
            objects.append(follow.strip())
        detail = f"{count}" + (f" of {total}" if total else "")
        if name == "misplaced macros" and (total is None or int(total) == 0):
            results.report("FAIL", name, "no macro in the layout")
        elif count:
            results.report("FAIL", name, f"{detail}: {', '.join(objects)}")
        else:
            results.report("PASS", name, detail)
    for name in ("unrouted nets", "unconnected supply pins", "misplaced macros"):
        if name not in seen:
            results.report("FAIL", name, "missing from the report")
    if "end of checks" not in lines:
        results.report("FAIL", "stage checks", "the report is cut off")


def pending_lines(path):
    file = pathlib.Path(path)
    if not file.exists():
        return {}
    lines = {}
    for line in file.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            lines.setdefault(line.split()[0], []).append(line)
    return lines


def check_route(results, name, path, listed):
    """Judge the count of one stage's last detailed routing: zero, or listed
    in signoff/pending under the check's name with that figure."""
    matches = [DRC.match(line.strip()) for line in pathlib.Path(path).read_text().splitlines()]
    counts = [int(match[1]) for match in matches if match]
    if len(counts) != 1:
        results.report("FAIL", name, f"no router DRC count in {path}")
    elif counts[0] == 0:
        results.report("PASS", name, f"0 router DRC violations in {path}")
    elif any(str(counts[0]) in line.split()[1:] for line in listed.get(name, [])):
        results.report("OPEN", name, f"{counts[0]} router DRC violations in {path}, listed as pending")
    elif name in listed:
        results.report("FAIL", name, f"{counts[0]} router DRC violations in {path}; "
                       "signoff/pending lists the check with another figure")
    else:
        results.report("FAIL", name, f"{counts[0]} router DRC violations in {path}")


def check_logs(results, logs, patterns):
    hits = []
    for log in logs:
        for line in pathlib.Path(log).read_text(errors="replace").splitlines():
            if any(pattern.search(line) for pattern in patterns):
                hits.append(f"{log}: {line.strip()}")
    if hits:
        results.report("FAIL", "constraints", f"{len(hits)} constraints match nothing: " + "; ".join(hits[:5]))
    else:
        results.report("PASS", "constraints", f"every constraint matches, in {len(logs)} stage logs")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checks", required=True, help="checks.rpt of the final stage")
    parser.add_argument("--route", action="append", required=True, metavar="CHECK=REPORT",
                        help="a report of a stage that runs the detailed router, under the "
                        "check's name: the routing stage's route.rpt, and every later stage "
                        "that routes again")
    parser.add_argument("--log", action="append", required=True, help="a stage log")
    parser.add_argument("--messages", required=True, help="patterns of unmatched constraints")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    results = Results()
    try:
        patterns = [re.compile(line) for line in pathlib.Path(args.messages).read_text().splitlines()
                    if line.strip() and not line.startswith("#")]
        if not patterns:
            raise ValueError(f"no pattern in {args.messages}")
        lines = pathlib.Path(args.checks).read_text().splitlines()
        check_setup_blocks(results, lines, reset_ports(args.design))
        check_counts(results, lines)
        listed = pending_lines(args.pending)
        for route in args.route:
            name, separator, path = route.partition("=")
            if not separator or not name or not path:
                raise ValueError(f"--route {route!r} is not CHECK=REPORT")
            check_route(results, name, path, listed)
        check_logs(results, args.log, patterns)
    except (OSError, ValueError, KeyError, re.error) as error:
        results.report("FAIL", "stage checks", str(error))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
