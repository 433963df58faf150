#!/usr/bin/env python3

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

REPORT_HEADER = re.compile(r"^chain\s+clock\s+flops\b")
REPORT_ROW = re.compile(r"^(\d+)\s+(\w+)\s+(\d+)\s+\d+\s+\S+ / \S+$")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CHAIN_PASS = re.compile(r"^chain (\d+): (\d+) flops, (inverting|not inverting), (\d+) bits shifted through$")
SCAN_IN_PORT = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", re.M)


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    if not Path(path).is_file():
        fail(f"{path}: no such file")
    return Path(path).read_text()


def read_report(path):
    # Every line up to the first blank one must be the header or a chain row.
    chains = []
    lines = read_text(path).splitlines()
    if not lines or not REPORT_HEADER.match(lines[0]):
        fail(f"{path}: no chain table header")
    for line in lines[1:]:
        if not line.strip():
            break
        row = REPORT_ROW.match(line)
        if not row:
            fail(f"{path}: unparsed line '{line}'")
        chains.append((int(row.group(1)), row.group(2), int(row.group(3))))
    if [chain for chain, _, _ in chains] != list(range(len(chains))):
        fail(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def read_scan_flops(path):
    text = read_text(path)
    port = SCAN_IN_PORT.search(text)
    if not port:
        fail(f"{path}: no scan_in port")
    width = int(port.group(1)) + 1

    # The chain parity below counts one inversion a flop, which holds only for
    # scan flops that drive QN alone.
    flops = 0
    for master, name, pins in CELL.findall(text):
        if ".SI(" not in pins:
            continue
        if ".QN(" not in pins or re.search(r"\.Q\(", pins):
            fail(f"{name.strip()} ({master}) does not shift through QN alone")
        flops += 1
    return width, flops


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random stream through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the stitch")
    parser.add_argument("--work", required=True, help="folder for the arguments and the log")
    parser.add_argument("--simulator", required=True,
                        help="command that runs the bench; {plusargs} names the argument file")
    parser.add_argument("--window", type=int, default=128, help="bits checked a chain")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    # CHAINS FROM THE REPORT
    chains = read_report(args.report)
    width, flops = read_scan_flops(args.netlist)
    if width != len(chains):
        fail(f"the netlist has {width} scan inputs and the report {len(chains)} chains")
    stitched = sum(length for _, _, length in chains)
    if flops != stitched:
        fail(f"the netlist has {flops} scan flops and the report {stitched} on its chains")

    # BENCH ARGUMENTS
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    plusargs = work / "plusargs.f"
    with plusargs.open("w") as out:
        out.write(f"+window={args.window}\n")
        for chain, _, length in chains:
            out.write(f"+length_{chain}={length}\n")
            out.write(f"+invert_{chain}={length % 2}\n")

    # SIMULATION
    command = shlex.split(args.simulator.replace("{plusargs}", str(plusargs)))
    log = work / "scan_shift.log"
    try:
        with log.open("w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"no result within {args.timeout} s, see {log}")
    except OSError as error:
        fail(f"cannot run the simulator: {error}")

    # RESULT
    # A chain counts only with its own line in the log, for the length and
    # parity given, and the run must also print the bench's closing pass line.
    output = log.read_text().splitlines()
    passed = {}
    for line in output:
        row = CHAIN_PASS.match(line)
        if row:
            passed[int(row.group(1))] = (int(row.group(2)), row.group(3) == "inverting", int(row.group(4)))

    print(f"{'chain':<6} {'clock':<9} {'flops':>6}  {'inverts':<8} result")
    failed = 0
    for chain, clock, length in chains:
        expected = (length, length % 2 == 1, args.window)
        result = "shifted" if passed.get(chain) == expected else "FAIL"
        failed += result == "FAIL"
        print(f"{chain:<6} {clock:<9} {length:>6}  {'yes' if length % 2 else 'no':<8} {result}")

    closing = f"scan shift passed on {len(chains)} chains"
    if status != 0 or failed or closing not in output:
        print("\n".join(output[-20:]))
        fail(f"simulator exit {status}, {failed} chains failed, see {log}")
    print(f"scan shift: PASS, {len(chains)} chains, {stitched} flops")


if __name__ == "__main__":
    main()
