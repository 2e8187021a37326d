#!/usr/bin/env python3
# usage: scripts/clocks.py [--reports build/checks/timing]
# Clock insertion and skew of clk at the tile and through the top, and the
# top's share of the insertion to the twelve tile clock pins with their
# spread, from the arrivals that timing_reports.tcl writes for each level and
# corner. Each arrival is taken midway between its early and late figures,
# which leaves the 5% derate out of every figure.
import argparse
import os
import sys

LIMITS = {"tile": (350.0, 80.0), "top": (595.0, 100.0)}
# the specification's clock budget: the whole insertion of 595 ps is split
# into 275 ps inside the tile and 320 ps from clk to the tile clock pins, and
# the tiles' hop constraints take their clock pins as matched to 30 ps
TILE_SHARE_LIMIT = 275.0
PIN_SHARE_LIMIT = 595.0 - TILE_SHARE_LIMIT
PIN_SPREAD_LIMIT = 30.0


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
        if level == "tile" and insertion > TILE_SHARE_LIMIT:
            print(f"tile {corner}: insertion {insertion:.1f} ps at {latest_pin}, the tile's share {TILE_SHARE_LIMIT:g}")
            failures += 1
        if skew > skew_limit:
            print(f"{level} {corner}: skew {skew:.1f} ps from {earliest_pin} to {latest_pin}, limit {skew_limit:g}")
            failures += 1

for corner in ("ss", "ff"):
    path = os.path.join(arguments.reports, f"model_{corner}", "tile_pins.tsv")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    source = None
    pins = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}:{number}: unreadable line")
        try:
            arrival = (float(fields[1]) + float(fields[2])) / 2
        except ValueError:
            fail(f"{path}:{number}: {fields[0]} has no arrival")
        if fields[0] == "source":
            source = arrival
        else:
            pins.append((arrival, fields[0]))
    if source is None or len(pins) != 12:
        fail(f"{path} holds no clock source or not twelve tile clock pins")
    latest, latest_pin = max(pins)
    earliest, earliest_pin = min(pins)
    share = latest - source
    spread = latest - earliest
    print(f"FIGURE clock_tile_pin_share_ps_{corner} {share:.1f}")
    print(f"FIGURE clock_tile_pin_spread_ps_{corner} {spread:.1f}")
    if share > PIN_SHARE_LIMIT:
        print(f"{corner}: the top's share {share:.1f} ps at {latest_pin}, budget {PIN_SHARE_LIMIT:g}")
        failures += 1
    if spread > PIN_SPREAD_LIMIT:
        print(f"{corner}: tile clock pins spread {spread:.1f} ps from {earliest_pin} to {latest_pin}, "
              f"budget {PIN_SPREAD_LIMIT:g}")
        failures += 1

print("CHECK FAIL" if failures else "CHECK PASS")
sys.exit(1 if failures else 0)
