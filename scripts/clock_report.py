#!/usr/bin/env python3
# usage: scripts/clock_report.py [--pins build/checks/clock_pins] [--timing build/checks/timing]
# A report, not a check: the figures of the integration notes' tables on the
# clock at the tile pins, from the reports of scripts/tile_pin_report.tcl
# (SS, TT, FF) and from the flat top's register arrivals that
# scripts/timing_reports.tcl writes for the clocks check (SS, FF). Each
# arrival is taken midway between its early and late figures, as the clocks
# check takes it. Stops on any unreadable line or missing file.
import argparse
import os
import re
import sys


def stop(message):
    sys.exit(f"error: {message}")


def read_tsv(path, columns):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    rows = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != columns:
            stop(f"{path}:{number}: unreadable line")
        rows.append(fields)
    return rows


def number(path, text):
    try:
        return float(text)
    except ValueError:
        stop(f"{path}: {text!r} is no figure")


parser = argparse.ArgumentParser()
parser.add_argument("--pins", default="build/checks/clock_pins")
parser.add_argument("--timing", default="build/checks/timing")
arguments = parser.parse_args()

print("Clock at the twelve tile clock pins (top with the tiles' Liberty models)")
print(f"{'corner':6}  {'share (ps)':>16}  {'spread':>7}  {'after west':>10}  {'before west':>11}  {'slew (ps)':>13}")
for corner in ("ss", "tt", "ff"):
    path = os.path.join(arguments.pins, f"{corner}.tsv")
    rows = read_tsv(path, 5)
    if rows[0] != ["pin", "arrival_early", "arrival_late", "slew_early", "slew_late"]:
        stop(f"{path}: unexpected header")
    source = None
    pins = {}
    slews = []
    for fields in rows[1:]:
        middle = (number(path, fields[1]) + number(path, fields[2])) / 2
        if fields[0] == "source":
            source = middle
            continue
        match = re.fullmatch(r"u_tile_r(\d)_c(\d)/clk", fields[0])
        if not match:
            stop(f"{path}: {fields[0]} is no tile clock pin")
        pins[(int(match[1]), int(match[2]))] = middle
        slews += [number(path, fields[3]), number(path, fields[4])]
    if source is None or sorted(pins) != [(r, c) for r in range(2) for c in range(6)]:
        stop(f"{path}: no clock source, or not the twelve tile clock pins")
    shares = [arrival - source for arrival in pins.values()]
    steps = [pins[(r, c)] - pins[(r, c - 1)] for r in range(2) for c in range(1, 6)]
    print(f"{corner.upper():6}  {min(shares):7.1f} to {max(shares):5.1f}  {max(shares) - min(shares):7.1f}"
          f"  {max(0.0, max(steps)):10.1f}  {max(0.0, -min(steps)):11.1f}  {min(slews):5.1f} to {max(slews):4.1f}")

print()
print("Register window, flat top (registers of clk, insertion from the clk port)")
for corner in ("ss", "ff"):
    path = os.path.join(arguments.timing, f"top_{corner}", "arrivals.tsv")
    rows = read_tsv(path, 4)
    source = None
    groups = {"tiles": [], "west column": [], "east column": []}
    for fields in rows:
        if fields[1] != "clk":
            if fields[1] != "hclk":
                stop(f"{path}: {fields[0]} is clocked by {fields[1] or 'no clock'}")
            continue
        middle = (number(path, fields[2]) + number(path, fields[3])) / 2
        if fields[0] == "source":
            source = middle
        elif fields[0].startswith("u_tile_"):
            groups["tiles"].append(middle)
        elif fields[0].startswith("u_output"):
            groups["east column"].append(middle)
        else:
            groups["west column"].append(middle)
    if source is None or not all(groups.values()):
        stop(f"{path}: no clock source, or a group without registers")
    tiles = groups["tiles"]
    tile_mean = sum(tiles) / len(tiles) - source
    print(f"{corner.upper()}: tiles ({len(tiles)}) {min(tiles) - source:.1f} to {max(tiles) - source:.1f} ps, "
          f"mean {tile_mean:.1f} ps")
    for name in ("west column", "east column"):
        values = groups[name]
        mean = sum(values) / len(values) - source
        print(f"{corner.upper()}: {name} ({len(values)}) {min(values) - source:.1f} to {max(values) - source:.1f} ps, "
              f"mean {tile_mean - mean:+.1f} ps before the tiles' mean")
