#!/usr/bin/env python3

import argparse
import re
import sys
from decimal import ROUND_HALF_UP, Decimal, InvalidOperation
from pathlib import Path

from check_layout import Results


class BenchError(Exception):
    pass


# CLOCK SET-UP

CORE_CLOCK = re.compile(
    r"clk_core\s*=\s*1'b0;\s*forever\s+begin\s*#\(core_period\s*/\s*2\.0\);\s*clk_core\s*=\s*~clk_core;")
RING_CLOCK = re.compile(
    r"clk_ring\s*=\s*1'b0;\s*#\(([0-9.]+)\);\s*forever\s+begin\s*#\(ring_period\s*/\s*2\.0\);"
    r"\s*clk_ring\s*=\s*~clk_ring;")
RING_PERIOD = re.compile(r"real\s+ring_period\s*=\s*([0-9.]+)\s*;")


def read_clocks(path):
    text = Path(path).read_text()
    ring_period = RING_PERIOD.search(text)
    ring_clock = RING_CLOCK.search(text)
    if ring_period is None or ring_clock is None or CORE_CLOCK.search(text) is None:
        raise BenchError(f"{path} does not start and toggle clk_core and clk_ring as expected")
    return Decimal(ring_period.group(1)), Decimal(ring_clock.group(1))


# Every delay is rounded to the precision on its own, half up, so 0.833 ns
# runs as two halves of 0.417 ns.
def steps(nanoseconds, precision_ps):
    return int((nanoseconds * 1000 / precision_ps).quantize(Decimal(1), rounding=ROUND_HALF_UP)) * precision_ps


# RUN LOG

RUN_LINE = re.compile(r"test (\S+), seed (\d+), core period ([0-9.]+) ns")
CYCLES_LINE = re.compile(r"FIGURE cycles (\d+)")


def read_run(path):
    run = None
    cycles = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = RUN_LINE.match(line)
            if match:
                run = match
            match = CYCLES_LINE.match(line)
            if match:
                cycles = int(match.group(1))
    if run is None:
        raise BenchError("no line with the test and its core period")
    if cycles is None:
        raise BenchError("no line with the run's core cycles")
    return run.group(1), int(run.group(2)), Decimal(run.group(3)), cycles


# PHASES
# The configuration and snapshot handshakes toggle without a pause, so every
# rising ring edge of a run meets a crossing. Its phase is taken after the
# last rising core edge, up to the last core edge that the run counted.

def ring_phases(core_half, ring_start, ring_half, cycles):
    core_period = 2 * core_half
    end = core_half * (2 * cycles - 1)
    phases = []
    edge = ring_start + ring_half
    while edge <= end:
        phases.append((edge - core_half) % core_period)
        edge += 2 * ring_half
    return phases


def widest_gap(phases, period):
    reached = sorted(set(phases))
    if not reached:
        return period
    gaps = [later - earlier for earlier, later in zip(reached, reached[1:])]
    gaps.append(reached[0] + period - reached[-1])
    return max(gaps)


def main():
    parser = argparse.ArgumentParser(description="Phases of the ring clock against the core clock in bench runs.")
    parser.add_argument("--bench", required=True, help="testbench source that starts the two clocks")
    parser.add_argument("--precision-ps", type=int, default=1, help="time precision of the simulation")
    parser.add_argument("--bins", type=int, default=10, help="equal parts of the core period that must each be reached")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    results = Results()
    try:
        ring_period, ring_offset = read_clocks(arguments.bench)
        ring_half = steps(ring_period / 2, arguments.precision_ps)
        ring_start = steps(ring_offset, arguments.precision_ps)
    except (OSError, BenchError, InvalidOperation) as error:
        results.report(False, "clocks", str(error))
        return 1

    for path in arguments.logs:
        try:
            test, seed, period, cycles = read_run(path)
        except (OSError, BenchError, InvalidOperation) as error:
            results.report(False, Path(path).name, str(error))
            continue

        core_half = steps(period / 2, arguments.precision_ps)
        core_period = 2 * core_half
        phases = ring_phases(core_half, ring_start, ring_half, cycles)
        drift = (2 * ring_half) % core_period
        if drift > core_period // 2:
            drift -= core_period
        bins = {phase * arguments.bins // core_period for phase in phases}
        sweeps = len(phases) * abs(drift) / core_period

        simulated = "" if core_period == period * 1000 else f", simulated as {core_period} ps"
        name = test if seed == 1 else f"{test}.{seed}"
        gap = widest_gap(phases, core_period)
        results.report(len(bins) == arguments.bins, f"{name} at {period} ns",
                       f"{len(bins)} of {arguments.bins} bins, {len(set(phases))} phases over {core_period - gap} ps,"
                       f" widest gap {gap} ps; {len(phases)} ring edges in {cycles} core cycles{simulated},"
                       f" {drift:+d} ps a ring cycle, {sweeps:.1f} sweeps of the core period")

    print(f"ring phases: {results.failures} of {len(arguments.logs)} runs failed" if results.failures
          else f"ring phases: every run reaches all {arguments.bins} bins")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
