#!/usr/bin/env python3
# usage: flow/views_liberty.py RAW.lib FIGURES.tsv OUT.lib
# Completes a tile timing view that flow/views.tcl wrote with
# write_timing_model, from the figures that the same session timed:
# - each setup and hold check of a data input becomes a table over the data
#   pin's transition, with the derated figures of that session in place of the
#   model's underated scalars;
# - each clock-to-output delay table keeps the late delay that
#   write_timing_model gives it, and the smallest ratio of early to late
#   delay over every output is reported, which bounds the early derate that
#   the top's constraints put on the model.
# Stops on anything that it does not expect, so that a view is either whole
# or not written.
import re
import sys

CHECK_TEMPLATE = "boundary_check"
CHECK_COLUMNS = {("setup_rising", "rise"): 0, ("hold_rising", "rise"): 1,
                 ("setup_rising", "fall"): 2, ("hold_rising", "fall"): 3}
CLOCKED = {"rising_edge", "falling_edge"}
MAX_GAP_PS = 60.0


def fail(message):
    sys.exit(f"views_liberty: {message}")


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: unreadable figure {text!r}")


def read_figures(path):
    slews = None
    checks = {}
    outputs = {}
    for count, line in enumerate(open(path).read().splitlines(), 1):
        where = f"{path}:{count}"
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "slews" and len(fields) == 2:
            slews = [float(value) for value in fields[1].split(",")]
        elif fields[0] == "check" and len(fields) == 7:
            slew = float(fields[2])
            checks.setdefault(fields[1], {})[slew] = [number(value, where) for value in fields[3:]]
        elif fields[0] == "output" and len(fields) == 7 and fields[2] == "":
            outputs[fields[1]] = [number(value, where) for value in fields[3:]]
        else:
            fail(f"{where}: unreadable line")
    if not slews or sorted(slews) != slews:
        fail(f"{path}: no rising list of data slews")
    for port, rows in checks.items():
        if sorted(rows) != slews:
            fail(f"{path}: {port} has figures at slews {sorted(rows)}, not {slews}")
    if not checks or not outputs:
        fail(f"{path}: no check or no output figures")
    return slews, checks, outputs


def ratios(outputs):
    # per output and edge, the early delay over the late one
    result = {}
    for port, (late_rise, early_rise, late_fall, early_fall) in outputs.items():
        for edge, late, early in (("rise", late_rise, early_rise), ("fall", late_fall, early_fall)):
            if late is None or early is None:
                continue
            if not 0.0 < early <= late + 0.5 or late - early > MAX_GAP_PS:
                fail(f"{port} {edge}: late {late:.2f} ps and early {early:.2f} ps are not a plausible pair")
            result[(port, edge)] = (early / late, late - early)
    return result


def main():
    if len(sys.argv) != 4:
        fail("usage: views_liberty.py RAW.lib FIGURES.tsv OUT.lib")
    raw, figures_path, out = sys.argv[1:]
    slews, checks, outputs = read_figures(figures_path)
    pairs = ratios(outputs)
    index = ", ".join(f"{slew:.5f}" for slew in slews)

    lines = open(raw).read().split("\n")
    result = []
    pin = None
    timing_type = None
    template_written = False
    patched_checks = set()
    patched_outputs = set()
    position = 0
    while position < len(lines):
        line = lines[position]
        position += 1
        match = re.match(r'^(\s*)comment\s*: "";$', line)
        if match and not template_written:
            result.append(f'{match.group(1)}comment : "write_timing_model, then flow/views_liberty.py: '
                          f'derated setup and hold tables over the data pin transition, '
                          f'clock-to-output tables at the late delay";')
            continue
        if not template_written and re.match(r"^\s*lu_table_template\(", line):
            result += ["  lu_table_template(%s) {" % CHECK_TEMPLATE,
                       "    variable_1 : constrained_pin_transition;",
                       f'    index_1("{index}");',
                       "  }"]
            template_written = True
        match = re.match(r'^\s*pin\("([^"]+)"\) \{$', line)
        if match:
            pin = match.group(1)
            timing_type = None
        if re.match(r"^\s*timing\(\) \{$", line):
            timing_type = None
        match = re.match(r"^\s*timing_type : (\w+);$", line)
        if match:
            timing_type = match.group(1)
            if (timing_type.startswith(("setup", "hold", "recovery", "removal"))
                    and timing_type not in ("setup_rising", "hold_rising")):
                fail(f"{pin}: unexpected check {timing_type}")
        match = re.match(r"^(\s*)(rise|fall)_constraint\((\w+)\) \{$", line)
        if match and timing_type in ("setup_rising", "hold_rising"):
            indent, edge, template = match.groups()
            if template != "scalar":
                fail(f"{pin} {timing_type} {edge}: table {template}, not scalar")
            if not re.match(r'^\s*values\("[-0-9.e]+"\);$', lines[position]):
                fail(f"{pin} {timing_type} {edge}: unreadable value line")
            position += 1
            if pin not in checks:
                fail(f"{pin} {timing_type}: no figures")
            column = CHECK_COLUMNS[(timing_type, edge)]
            values = [checks[pin][slew][column] for slew in slews]
            if None in values:
                fail(f"{pin} {timing_type} {edge}: the model has the check and the derated session has no path")
            result.append(f"{indent}{edge}_constraint({CHECK_TEMPLATE}) {{")
            result.append(f'{indent}  index_1("{index}");')
            result.append(f'{indent}  values("{", ".join(f"{value:.5f}" for value in values)}");')
            key = (pin, timing_type, edge)
            if key in patched_checks:
                fail(f"{pin} {timing_type} {edge}: written twice")
            patched_checks.add(key)
            continue
        match = re.match(r"^(\s*)cell_(rise|fall)\((\w+)\) \{$", line)
        if match and timing_type in CLOCKED:
            edge = match.group(2)
            result.append(line)
            if not re.match(r'^\s*index_1\(".*"\);$', lines[position]):
                fail(f"{pin} cell_{edge}: no index line")
            result.append(lines[position])
            values_line = lines[position + 1]
            position += 2
            if not re.match(r'^\s*values\("[^"]*"\);$', values_line):
                fail(f"{pin} cell_{edge}: unreadable values line")
            if (pin, edge) not in pairs:
                fail(f"{pin} cell_{edge}: no late and early arrivals")
            result.append(values_line)
            key = (pin, edge)
            if key in patched_outputs:
                fail(f"{pin} cell_{edge}: a second clocked arc")
            patched_outputs.add(key)
            continue
        result.append(line)

    if not template_written:
        fail("no table template in the raw view")
    timed_inputs = {port for port, rows in checks.items()
                    if any(value is not None for row in rows.values() for value in row)}
    checked_inputs = {key[0] for key in patched_checks}
    if timed_inputs != checked_inputs:
        fail(f"inputs timed but without checks in the model: {sorted(timed_inputs - checked_inputs)[:5]}; "
             f"checks without figures: {sorted(checked_inputs - timed_inputs)[:5]}")
    if len(patched_checks) != 4 * len(checked_inputs):
        fail("an input lacks one of its four checks")
    if {key[0] for key in patched_outputs} != {key[0] for key in pairs}:
        fail("the clocked outputs of the model and of the figures differ")
    open(out, "w").write("\n".join(result))
    print(f"views_liberty: {len(checked_inputs)} inputs with check tables over {len(slews)} slews, "
          f"{len(patched_outputs)} clock-to-output tables at the late delay")
    ratio, where = min((value[0], key) for key, value in pairs.items())
    gap, widest = max((value[1], key) for key, value in pairs.items())
    print(f"views_liberty: early over late delay at least {ratio:.4f} ({where[0]} {where[1]}), "
          f"so an early derate of at most {0.95 * ratio:.4f} on the model keeps every early arrival at or "
          f"before flat timing's; widest gap {gap:.2f} ps ({widest[0]} {widest[1]})")


main()
