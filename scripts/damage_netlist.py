#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
REPEATER = re.compile(r"^(BUF|HB|INV)")
REPORT_ROW = re.compile(r"^(\d+)\s+\w+\s+\d+\s+\d+\s+(\S+) / (\S+)$")


def fail(message):
    print(f"damage_netlist: {message}")
    sys.exit(1)


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for match in CELL.finditer(self.text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.strip().lstrip("\\")
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins, match.span())
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, net in ASSIGN.findall(self.text):
            self.driver[port] = (None, net)
        self.edits = []

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        pins = self.cells[name][1]
        if pin not in pins:
            fail(f"{name} has no pin {pin}")
        return pins[pin]

    def connect(self, name, pin, net):
        self.pin(name, pin)
        self.edits.append((name, pin, net))

    def source(self, net):
        # Walks back through buffers, inverters and assigns to the first other
        # driver, and returns it with the number of inversions on the way.
        inversions = 0
        while net in self.driver:
            name, pin = self.driver[net]
            if name is None:
                net = pin
                continue
            master = self.master(name)
            if not REPEATER.match(master):
                return name, inversions
            inversions += master.startswith("INV")
            net = self.pin(name, "A")
        return None, inversions

    def write(self, path):
        # Edits are applied from the end of the file, so earlier offsets hold.
        text = self.text
        for name, pin, net in sorted(self.edits, key=lambda edit: -self.cells[edit[0]][2][0]):
            start, end = self.cells[name][2]
            cell, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
            if count != 1:
                fail(f"cannot rewrite pin {pin} of {name}")
            text = text[:start] + cell + text[end:]
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(text)


def is_register(master):
    return master.startswith(("SDF", "DFF", "ICG", "fakeregfile"))


def chain_ends(report):
    ends = {}
    for line in Path(report).read_text().splitlines():
        row = REPORT_ROW.match(line)
        if row:
            ends[int(row.group(1))] = (row.group(2).replace("\\", ""), row.group(3).replace("\\", ""))
    return ends


def swap_chains(netlist, report, first_chain, second_chain):
    ends = chain_ends(report)
    first = ends[first_chain][0]
    second = ends[second_chain][0]
    first_input = netlist.pin(first, "SI")
    second_input = netlist.pin(second, "SI")
    netlist.connect(first, "SI", second_input)
    netlist.connect(second, "SI", first_input)
    return f"swapped the scan inputs of {first} (chain {first_chain}) and {second} (chain {second_chain})"


def skip_flop(netlist, report, chain):
    # The first flop of the chain is bypassed, so the chain is one flop
    # shorter than the report says.
    first = chain_ends(report)[chain][0]
    net = netlist.pin(first, "QN")
    followers = []
    pending = [net]
    while pending:
        net = pending.pop()
        for name, pin in netlist.loads.get(net, []):
            if pin == "SI":
                followers.append(name)
            elif pin == "A" and re.match(r"^(BUF|HB)", netlist.master(name)):
                pending.append(netlist.pin(name, "Y"))
    if len(followers) != 1:
        fail(f"{first} feeds {len(followers)} scan inputs")
    netlist.connect(followers[0], "SI", netlist.pin(first, "SI"))
    return f"bypassed {first}, the first flop of chain {chain}"


def drop_clear(netlist, port, clear_source):
    flop, _ = netlist.source(port)
    if flop is None or "D" not in netlist.cells[flop][1]:
        fail(f"{port} is not driven from a flop")

    # Search the cone in front of D, nearest gates first, for an input that
    # the clear flop drives through repeaters alone.
    queue = [netlist.pin(flop, "D")]
    seen = set(queue)
    while queue:
        net = queue.pop(0)
        gate, _ = netlist.source(net)
        if gate is None or is_register(netlist.master(gate)):
            continue
        for pin, input_net in netlist.cells[gate][1].items():
            if pin in OUTPUT_PINS:
                continue
            origin, inversions = netlist.source(input_net)
            if origin is not None and origin.startswith(clear_source):
                # The clear flop's QN is high in reset, so the inactive level
                # is low after an even number of inversions.
                level = "1'b1" if inversions % 2 else "1'b0"
                netlist.connect(gate, pin, level)
                return f"tied input {pin} of {gate} ({netlist.master(gate)}) in front of {flop} to {level}"
            if input_net not in seen and origin is not None and not is_register(netlist.master(origin)):
                seen.add(input_net)
                queue.append(input_net)
    fail(f"no clear from {clear_source} found in front of {flop}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one planted fault.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", help="chain report of the stitch")
    parser.add_argument("--swap-chains", type=int, nargs=2, metavar="CHAIN")
    parser.add_argument("--skip-flop", type=int, metavar="CHAIN")
    parser.add_argument("--drop-clear", metavar="PORT", help="output port whose register loses its clear")
    parser.add_argument("--clear-source", help="name of the flop that drives the clear")
    args = parser.parse_args()

    if (args.swap_chains or args.skip_flop is not None) and not args.report:
        fail("a chain fault needs --report")
    if args.drop_clear and not args.clear_source:
        fail("--drop-clear needs --clear-source")

    netlist = Netlist(args.netlist)
    if args.swap_chains:
        done = swap_chains(netlist, args.report, *args.swap_chains)
    elif args.skip_flop is not None:
        done = skip_flop(netlist, args.report, args.skip_flop)
    elif args.drop_clear:
        done = drop_clear(netlist, args.drop_clear, args.clear_source)
    else:
        fail("no fault given")
    netlist.write(args.output)
    print(f"{args.output}: {done}")


if __name__ == "__main__":
    main()
