#!/usr/bin/env python3
# usage: scripts/ir_split.py [--tile REPORT] [--top REPORT]
# Static IR drop per rail from the sign-off reports. The drops of the tile
# and the top add, so each level has its own share of the 3% limit.
import argparse
import json
import re
import sys

SHARES = {"tile": 1.0, "top": 2.0}
TOTAL_PCT = 3.0


def fail(message):
    print(f"error: {message}")
    print("CHECK FAIL")
    sys.exit(1)


def rail_drops(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        fail(f"{path} has no ir check")
    drops = {}
    for item in check["items"]:
        found = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"([-+\d.eE]+) %", item.get("text", ""))
        if not found or not value:
            fail(f"{path}: unreadable ir item {item.get('name')!r}: {item.get('text')!r}")
        drops[found.group(1)] = float(value.group(1))
    return drops


parser = argparse.ArgumentParser()
parser.add_argument("--tile", default="build/signoff/lrj_tile.full/report.json")
parser.add_argument("--top", default="build/signoff/lrj_top.full/report.json")
arguments = parser.parse_args()

levels = {"tile": rail_drops(arguments.tile), "top": rail_drops(arguments.top)}
if set(levels["tile"]) != set(levels["top"]):
    fail(f"the levels report different rails: {sorted(levels['tile'])} and {sorted(levels['top'])}")

failures = 0
for level, drops in levels.items():
    for rail, drop in sorted(drops.items()):
        print(f"FIGURE ir_drop_pct_{level}_{rail} {drop:.3f}")
        if drop > SHARES[level]:
            print(f"{level} {rail}: {drop:.3f}% is over the level's {SHARES[level]:g}%")
            failures += 1
for rail in sorted(levels["tile"]):
    total = levels["tile"][rail] + levels["top"][rail]
    print(f"FIGURE ir_drop_pct_total_{rail} {total:.3f}")
    if total > TOTAL_PCT:
        print(f"{rail}: {total:.3f}% in all is over {TOTAL_PCT:g}%")
        failures += 1

print("CHECK FAIL" if failures else "CHECK PASS")
sys.exit(1 if failures else 0)
