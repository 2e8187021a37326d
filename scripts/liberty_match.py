#!/usr/bin/env python3
# usage: scripts/liberty_match.py [--reports build/checks/timing] [--corners ss tt ff]
# The tile's Liberty models against flat timing at every port of the twelve
# tiles, from the model and flat sessions of timing_reports.tcl at each
# corner. Each figure is read at a point that both sessions time alike: the
# top's own loads of an output, the top's own driver of an input, and the
# slack of a hop between two tiles.
import argparse
import os
import sys

TOLERANCE_PS = 10.0
SHOWN = 5
KINDS = ("arrival_late", "arrival_early", "required_setup", "required_hold",
         "slack_setup", "slack_hold", "unconnected")


def fail(message):
    print(f"error: {message}")
    print("CHECK FAIL")
    sys.exit(1)


def boundary(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[3] not in KINDS:
            fail(f"{path}:{number}: unreadable line")
        tile, port, _, kind, value = fields
        try:
            figures[(tile, port, kind)] = float(value) if value else None
        except ValueError:
            fail(f"{path}:{number}: unreadable figure {value!r}")
    if not figures:
        fail(f"{path} is empty")
    return figures


parser = argparse.ArgumentParser()
parser.add_argument("--reports", default="build/checks/timing")
parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
arguments = parser.parse_args()

failures = 0
for corner in arguments.corners:
    model = boundary(os.path.join(arguments.reports, f"model_{corner}", "boundary.tsv"))
    flat = boundary(os.path.join(arguments.reports, f"top_{corner}", "boundary.tsv"))
    if set(model) != set(flat):
        only = sorted(set(model) ^ set(flat))[:SHOWN]
        fail(f"{corner}: the model and flat sessions read different points, for example {only}")
    errors = []
    one_sided = []
    for key in sorted(model):
        if model[key] is not None and flat[key] is not None:
            errors.append((abs(model[key] - flat[key]), model[key], flat[key], key))
        elif (model[key] is None) != (flat[key] is None):
            one_sided.append(key)
    # Scan ports carry no functional path, so either session may leave them
    # untimed; a figure on one side only is allowed there and nowhere else.
    unexplained = [key for key in one_sided if not key[1].startswith("scan_")]
    misses = [error for error in errors if error[0] > TOLERANCE_PS]
    worst = max(errors)[0] if errors else float("nan")
    print(f"FIGURE liberty_match_compared_{corner} {len(errors)}")
    print(f"FIGURE liberty_match_max_error_ps_{corner} {worst:.2f}")
    print(f"FIGURE liberty_match_misses_{corner} {len(misses)}")
    print(f"FIGURE liberty_match_one_sided_{corner} {len(one_sided)}")
    # model minus flat by kind, which gives each error its direction
    for kind in KINDS[:-1]:
        differences = [model_value - flat_value for _, model_value, flat_value, key in errors if key[2] == kind]
        if differences:
            print(f"{corner}: {kind:15s} {len(differences):5d} figures, model minus flat "
                  f"{min(differences):+.2f} to {max(differences):+.2f} ps")
    for difference, model_value, flat_value, (tile, port, kind) in sorted(misses, reverse=True)[:SHOWN]:
        print(f"{corner}: {tile}/{port} {kind} model {model_value:.1f} ps, flat {flat_value:.1f} ps")
    for tile, port, kind in unexplained[:SHOWN]:
        print(f"{corner}: {tile}/{port} {kind} is timed on one side only")
    if not errors or misses or unexplained:
        failures += 1

print("CHECK FAIL" if failures else "CHECK PASS")
sys.exit(1 if failures else 0)
