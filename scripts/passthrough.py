#!/usr/bin/env python3
# usage: scripts/passthrough.py [NETLIST]
# Every stream through the tile takes exactly one cycle. In functional mode
# each pass-through output must be driven, through combinational cells alone,
# by exactly one register, whose D input the matching input reaches through
# combinational cells alone, and a short simulation of the netlist must show
# every output equal to its input of the cycle before. In shift mode each scan
# chain must run from scan_in to scan_out through SI pins alone, and takes as
# many cycles as it has flops, since the lock-up latch at its end adds none.
import glob
import os
import re
import subprocess
import sys

STREAMS = [("cons_in_valid", "cons_out_valid", 1), ("cons_in_data", "cons_out_data", 80),
           ("jet_in_valid", "jet_out_valid", 1), ("jet_in_data", "jet_out_data", 64),
           ("rst_in_n", "rst_out_n", 1), ("sector_in", "sector_out", 4)]
CHAINS = 8
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)")
REPEATER = re.compile(r"(BUF|INV|HB)")


def fail(message):
    print(f"error: {message}")
    print("CHECK FAIL")
    sys.exit(1)


def pin_directions():
    lefs = glob.glob(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef"))
    if not lefs:
        fail("no ASAP7 cell LEF under $FLOW_HOME")
    directions = {}
    for lef in lefs:
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(lef).read(), re.M | re.S):
            directions[macro] = dict(re.findall(r"^\s*PIN (\S+)\s+DIRECTION (\w+)", body, re.M))
    return directions


def read_netlist(path, directions):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//.*", "", text)
    module = re.search(r"\bmodule\s+lrj_tile\b(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path} holds no module lrj_tile")
    ports = set()
    drivers = {}
    loads = {}
    cells = {}
    for statement in module.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        declared = re.fullmatch(r"(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
        if declared:
            kind, high, low, names = declared.groups()
            for name in (name.strip() for name in names.split(",")):
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
                if kind == "input":
                    ports.update(bits)
                    for bit in bits:
                        drivers[bit] = ("port", bit)
            continue
        assigned = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
        if assigned:
            target, source = assigned.groups()
            cells[f"assign {target}"] = ("assign", {"A": source, "Y": target})
            drivers[target] = (f"assign {target}", "Y")
            loads.setdefault(source, []).append((f"assign {target}", "A"))
            continue
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not instance or instance.group(1) not in directions:
            fail(f"unreadable statement in {path}: {statement[:80]}")
        master, name, connections = instance.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[\w$\[\]]+)?\s*\)", connections))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return ports, drivers, loads, cells


def fan_in(net, drivers, cells):
    """Registers and input ports that reach a net through combinational cells."""
    registers, ports, seen, pending = set(), set(), set(), [net]
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name, pin = drivers[net]
        if name == "port":
            ports.add(pin)
            continue
        master, pins = cells[name]
        if REGISTER.match(master):
            registers.add(name)
            continue
        pending.extend(other for key, other in pins.items() if key != pin and other)
    return registers, ports


def next_in_chain(net, loads, cells):
    """The scan inputs, latch inputs and output ports that a net reaches through repeaters."""
    found, seen, pending = [], set(), [net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append(("port", net))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if (pin == "SI" and master.startswith("SDF")) or (pin == "D" and master.startswith("DLL")):
                found.append((name, pin))
            elif REPEATER.match(master) or master == "assign":
                pending.extend(net for key, net in pins.items() if key in ("Y", "Q"))
    return found


def simulate(netlist, work):
    """Runs the pass-through bench on the netlist in Icarus; returns its last lines."""
    os.makedirs(work, exist_ok=True)
    cells = os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(f"{cells}/asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        fail(f"no cell models under {cells}")
    text = "".join(open(source).read() for source in sources)
    # every model file repeats the shared primitives, so they are kept once
    primitives = re.findall(r"^primitive\b.*?^endprimitive", text, re.M | re.S)
    cells_only = re.sub(r"^primitive\b.*?^endprimitive", "", text, flags=re.M | re.S)
    models = os.path.join(work, "cells.v")
    with open(models, "w") as out:
        for flavour in ("R", "L", "SL"):
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cells_only))
        out.write("\n".join(dict.fromkeys(primitives)))
    program = os.path.join(work, "sim.vvp")
    built = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "lrj_tile_passthrough_tb", netlist,
                            "tests/passthrough/lrj_tile_passthrough_tb.v", models], capture_output=True, text=True)
    if built.returncode:
        fail("the simulation does not build: " + built.stderr.strip().splitlines()[-1])
    try:
        run = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        fail("the simulation did not end within 20 minutes")
    return run.stdout.strip().splitlines()[-5:]


path = sys.argv[1] if len(sys.argv) > 1 else "build/lrj_tile/final/final.v"
ports, drivers, loads, cells = read_netlist(path, pin_directions())

# functional mode
checked = 0
misses = []
for source, target, width in STREAMS:
    for bit in range(width):
        suffix = f"[{bit}]" if width > 1 else ""
        output, matching = target + suffix, source + suffix
        registers, direct = fan_in(output, drivers, cells)
        checked += 1
        if len(registers) != 1 or direct:
            misses.append(f"{output}: {len(registers)} registers and {len(direct)} inputs drive it")
            continue
        register = registers.pop()
        _, reached = fan_in(cells[register][1].get("D", ""), drivers, cells)
        if matching not in reached:
            misses.append(f"{output}: {matching} does not reach D of {register}")

# shift mode
chains = []
for chain in range(CHAINS):
    net, flops = f"scan_in[{chain}]", 0
    while True:
        found = next_in_chain(net, loads, cells)
        if len(found) != 1:
            misses.append(f"chain {chain}: {len(found)} successors after {flops} flops")
            break
        name, pin = found[0]
        if name == "port":
            if net == f"scan_in[{chain}]" or found[0][1] != f"scan_out[{chain}]":
                misses.append(f"chain {chain}: reaches {found[0][1]} without a lock-up latch")
            break
        master, pins = cells[name]
        if master.startswith("DLL"):
            ends = next_in_chain(pins.get("Q", ""), loads, cells)
            if ends != [("port", f"scan_out[{chain}]")]:
                misses.append(f"chain {chain}: the lock-up latch does not drive scan_out[{chain}] alone")
            break
        flops += 1
        net = pins.get("QN") or pins.get("Q", "")
    chains.append(flops)

simulated = simulate(path, "build/checks/passthrough")
if "PASSTHROUGH SIM PASS" not in simulated:
    misses.extend(simulated)

print(f"FIGURE passthrough_outputs {checked}")
print(f"FIGURE passthrough_misses {len(misses)}")
for chain, flops in enumerate(chains):
    print(f"FIGURE scan_chain_{chain}_cycles {flops}")
for miss in misses[:20]:
    print(miss)
print("CHECK FAIL" if misses else "CHECK PASS")
sys.exit(1 if misses else 0)
