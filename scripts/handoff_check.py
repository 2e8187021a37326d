#!/usr/bin/env python3
# usage: scripts/handoff_check.py TILE.gds TOP.gds TILE.v TOP.v [--tiles 12]
# (run with KLayout's Python, $PYTHON_EXE)
import argparse
import hashlib
import re
import sys


def digest(lines):
    lines = sorted(lines)
    return len(lines), hashlib.sha256("\n".join(lines).encode()).hexdigest()


def cell_tree(layout, cell):
    """Each cell from cell down: its shapes by layer and its instances, as (count, sha256)."""
    tree = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        one = layout.cell(index)
        layers = {}
        for layer in layout.layer_indexes():
            shapes = one.shapes(layer)
            if not shapes.is_empty():
                layers[str(layout.get_info(layer))] = digest(str(shape) for shape in shapes.each())
        instances = digest(
            f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb} "
            f"{sorted(inst.properties().items())}" for inst in one.each_inst())
        tree[one.name] = (layers, instances)
    return tree


def read_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: expected one top cell, found {[cell.name for cell in tops]}")
    return layout, tops[0]


# The top's GDS names the kit's cells once for both levels
# (flow/lrj_top/share_cells.py), so cells are matched by name and compared whole.
def check_gds(tile_gds, top_gds, tiles, problems):
    tile_layout, tile = read_gds(tile_gds)
    top_layout, top = read_gds(top_gds)
    name = tile.name
    if tile_layout.dbu != top_layout.dbu:
        problems.append(f"gds: database units {tile_layout.dbu} and {top_layout.dbu} differ")
    inside = top_layout.cell(name)
    if inside is None:
        problems.append(f"gds: {top_gds} has no cell {name}")
        return name, top.name
    placed, parents = 0, set()
    for parent in inside.each_parent_inst():
        placed += parent.inst().size()
        parents.add(top_layout.cell(parent.parent_cell_index()).name)
    if placed != tiles or parents != {top.name}:
        problems.append(f"gds: {name} placed {placed} times in {sorted(parents)}, expected {tiles} in {top.name}")

    want, have = cell_tree(tile_layout, tile), cell_tree(top_layout, inside)
    differ = []
    for cell in sorted(set(want) | set(have)):
        if cell not in have or cell not in want:
            differ.append(f"cell {cell} only in {tile_gds if cell in want else top_gds}")
            continue
        (want_layers, want_insts), (have_layers, have_insts) = want[cell], have[cell]
        for layer in sorted(set(want_layers) | set(have_layers)):
            if want_layers.get(layer) != have_layers.get(layer):
                counts = [layers.get(layer, (0,))[0] for layers in (want_layers, have_layers)]
                differ.append(f"cell {cell} layer {layer}: the shapes differ ({counts[0]} in the tile's GDS, "
                              f"{counts[1]} in the top's)")
        if want_insts != have_insts:
            differ.append(f"cell {cell}: instances differ ({want_insts[0]} and {have_insts[0]})")
    shapes = sum(count for layers, _ in want.values() for count, _ in layers.values())
    instances = sum(insts[0] for _, insts in want.values())
    print(f"gds: {name} and the {len(want) - 1} cells under it, {shapes} shapes and {instances} instances, "
          f"compared with the copy in {top.name}: {len(differ)} differences; placed {placed} times")
    for line in differ[:10]:
        problems.append(f"gds: {line}")
    if len(differ) > 10:
        problems.append(f"gds: {len(differ) - 10} more differences")
    return name, top.name


TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*[\s\S]*?\*/|\"[^\"]*\"|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][\w?]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
            "localparam", "defparam", "specify", "signed", "integer", "genvar", "generate", "endgenerate"}


def read_netlist(path):
    """{module: (ports, [(master, instance, [named ports])])} of a structural netlist."""
    with open(path) as file:
        tokens = [token for token in TOKEN.findall(file.read()) if not token.startswith(("//", "/*"))]
    modules, current, statement, depth = {}, None, [], 0
    for token in tokens:
        if current is None:
            if token == "module":
                current, statement = "", []
            continue
        if token == "endmodule" and not statement:
            current = None
            continue
        depth += (token in "([{") - (token in ")]}")
        if token != ";" or depth:
            statement.append(token)
            continue
        if current == "":
            current = statement[0].lstrip("\\")
            ports = [t.lstrip("\\") for t in statement[1:] if re.match(r"[\\A-Za-z_]", t) and t not in KEYWORDS]
            modules[current] = (ports, [])
        elif statement and statement[0] not in KEYWORDS and len(statement) > 2:
            rest = statement[1:]
            if rest[0] == "#":  # parameter values
                level, rest = 0, rest[1:]
                while rest:
                    level += (rest[0] == "(") - (rest[0] == ")")
                    rest = rest[1:]
                    if level == 0:
                        break
            while rest:  # one or more instances: NAME ( ... ) [, NAME ( ... )]
                instance, level, named, rest = rest[0].lstrip("\\"), 0, [], rest[1:]
                while rest:
                    token_ = rest.pop(0)
                    level += (token_ == "(") - (token_ == ")")
                    if token_ == "." and level == 1 and rest:
                        named.append(rest[0].lstrip("\\"))
                    if level == 0:
                        break
                modules[current][1].append((statement[0].lstrip("\\"), instance, named))
                if rest and rest[0] == ",":
                    rest = rest[1:]
                else:
                    break
        statement = []
    if not modules or current is not None:
        raise ValueError(f"{path}: no complete module")
    return modules


def top_module(modules, path):
    used = {master for _, instances in modules.values() for master, _, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"{path}: expected one top module, found {tops}")
    return tops[0]


def check_netlists(tile_v, top_v, tiles, problems):
    tile_modules, top_modules = read_netlist(tile_v), read_netlist(top_v)
    tile, top = top_module(tile_modules, tile_v), top_module(top_modules, top_v)
    ports = set(tile_modules[tile][0])
    if tile in top_modules:
        problems.append(f"netlist: {top_v} defines a module {tile} of its own")
    found = [(module, instance, named) for module, (_, instances) in top_modules.items()
             for master, instance, named in instances if master == tile]
    for module, instance, named in found:
        strange = sorted(set(named) - ports)
        if strange:
            problems.append(f"netlist: {module}/{instance} connects {', '.join(strange[:5])}, no port of {tile}")
    if len(found) != tiles:
        problems.append(f"netlist: {top_v} instantiates {tile} {len(found)} times, expected {tiles}")
    names = [f"{instance}" for _, instance, _ in found]
    print(f"netlist: {tile} ({len(ports)} ports) from {tile_v}; {top} instantiates it {len(found)} times: "
          f"{' '.join(names)}")
    return tile, top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tile_gds")
    parser.add_argument("top_gds")
    parser.add_argument("tile_v")
    parser.add_argument("top_v")
    parser.add_argument("--tiles", type=int, default=12)
    args = parser.parse_args()
    problems = []
    try:
        gds_names = check_gds(args.tile_gds, args.top_gds, args.tiles, problems)
        netlist_names = check_netlists(args.tile_v, args.top_v, args.tiles, problems)
        if gds_names != netlist_names:
            problems.append(f"the GDS names tile and top {gds_names}, the netlists {netlist_names}")
    except Exception as error:  # anything unreadable fails the check
        problems.append(f"cannot read: {type(error).__name__}: {error}")
    for problem in problems:
        print(f"error: {problem}")
    print("CHECK FAIL" if problems else "CHECK PASS")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
