#!/usr/bin/env python3
# usage: scripts/flat_timing.py [--reports build/checks/timing]
# Setup and hold of the flat top with its twelve tiles, in functional mode at
# the slow and fast corners, from the summaries that timing_reports.tcl writes.
import argparse
import os
import sys

KEYS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "unannotated_drivers", "unannotated_loaded_drivers")


def fail(message):
    print(f"error: {message}")
    print("CHECK FAIL")
    sys.exit(1)


def summary(path, corner):
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 2:
            fail(f"{path}:{number}: unreadable line")
        values[fields[0]] = fields[1]
    if values.get("level") != "top" or values.get("corner") != corner:
        fail(f"{path} is not the flat top at {corner}")
    try:
        return {key: float(values[key]) for key in KEYS}
    except (KeyError, ValueError):
        fail(f"{path} lacks one of {', '.join(KEYS)}")


parser = argparse.ArgumentParser()
parser.add_argument("--reports", default="build/checks/timing")
arguments = parser.parse_args()

failures = 0
for corner in ("ss", "ff"):
    values = summary(os.path.join(arguments.reports, f"top_{corner}", "summary.txt"), corner)
    for key in KEYS:
        if key.startswith("unannotated"):
            print(f"FIGURE flat_{key}_{corner} {values[key]:.0f}")
        else:
            print(f"FIGURE flat_{key}_ps_{corner} {values[key]:.1f}")
    for kind in ("setup", "hold"):
        if values[f"{kind}_wns"] < 0:
            print(f"{corner}: {kind} slack {values[kind + '_wns']:.1f} ps, total {values[kind + '_tns']:.1f} ps")
            failures += 1
    # a driver with loads and no parasitics would time its net as a bare load
    if values["unannotated_loaded_drivers"] > 0:
        print(f"{corner}: {values['unannotated_loaded_drivers']:.0f} drivers with loads have no parasitics")
        failures += 1

print("CHECK FAIL" if failures else "CHECK PASS")
sys.exit(1 if failures else 0)
