#!/usr/bin/env python3
# usage: scripts/clocks.py [--reports build/checks/timing]
# Clock insertion and skew of clk at the tile and through the top, from the
# register arrivals that timing_reports.tcl writes for each level and corner.
# Each arrival is taken midway between its early and late figures, which
# leaves the 5% derate out of both insertion and skew.
import argparse
import os
import sys

LIMITS = {"tile": (350.0, 80.0), "top": (595.0, 100.0)}


def fail(message):
    print(f"error: {message}")
    print("CHECK FAIL")
    sys.exit(1)


def arrivals(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    source = None
    registers = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number}: unreadable line")
        pin, clocks, early, late = fields
        if clocks != "clk":
            if clocks.split(",") != ["hclk"]:
                fail(f"{path}:{number}: {pin} is clocked by {clocks or 'no clock'}")
            continue
        try:
            arrival = (float(early) + float(late)) / 2
        except ValueError:
            fail(f"{path}:{number}: {pin} has no arrival")
        if pin == "source":
            source = arrival
        else:
            registers.append((arrival, pin))
    if source is None or not registers:
        fail(f"{path} holds no clock source or no register of clk")
    return source, registers


parser = argparse.ArgumentParser()
parser.add_argument("--reports", default="build/checks/timing")
arguments = parser.parse_args()

failures = 0
for level, (insertion_limit, skew_limit) in LIMITS.items():
    for corner in ("ss", "ff"):
        source, registers = arrivals(os.path.join(arguments.reports, f"{level}_{corner}", "arrivals.tsv"))
        latest, latest_pin = max(registers)
        earliest, earliest_pin = min(registers)
        insertion = latest - source
        skew = latest - earliest
        print(f"FIGURE clock_insertion_ps_{level}_{corner} {insertion:.1f}")
        print(f"FIGURE clock_skew_ps_{level}_{corner} {skew:.1f}")
        print(f"FIGURE clock_registers_{level}_{corner} {len(registers)}")
        if insertion > insertion_limit:
            print(f"{level} {corner}: insertion {insertion:.1f} ps at {latest_pin}, limit {insertion_limit:g}")
            failures += 1
        if skew > skew_limit:
            print(f"{level} {corner}: skew {skew:.1f} ps from {earliest_pin} to {latest_pin}, limit {skew_limit:g}")
            failures += 1

print("CHECK FAIL" if failures else "CHECK PASS")
sys.exit(1 if failures else 0)
