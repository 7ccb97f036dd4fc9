#!/usr/bin/env python3
"""Compare two GDS files on every layer below M1.

Usage: gds_base_layers.py START.gds CHANGED.gds [--swap-one]

A metal-only change leaves every layer below M1 (wells, fins, gates, diffusion, implants,
local interconnect and V0) as it was. Each such layer of the two top cells is flattened and
compared by XOR; any difference fails. The routing layers, M1 to M9, V1 to V9 and Pad, are
named by the kit's KLayout layer properties; every other layer found in either file is
compared. --swap-one first swaps the cell of one standard-cell instance of CHANGED.gds for
another cell of the library (the check's self-test: it must then fail).

Prints a line a layer and 'gds-base-layers: PASS: ...' or 'gds-base-layers: FAIL: ...'.
"""

import os
import re
import sys

import klayout.db as kdb

ROUTING = re.compile(r"^(M[1-9]|V[1-9]|Pad)$")


def fail(message):
    print(f"gds-base-layers: FAIL: {message}")
    sys.exit(1)


def kit_layers():
    """Layer/datatype pairs of the kit's routing layers, from its layer properties."""
    lyp = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
    if not os.path.exists(lyp):
        fail(f"no layer properties at {lyp}")
    routing = set()
    names = {}
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\w+)\s*</name>", open(lyp).read()):
        layer, datatype, name, purpose = int(match[1]), int(match[2]), match[3], match[4]
        names[(layer, datatype)] = f"{name} {purpose}"
        if ROUTING.match(name):
            routing.add((layer, datatype))
    if not routing or not any(name.startswith("M1 ") for name in names.values()):
        fail(f"could not read the routing layers from {lyp}")
    return routing, names


def load(path):
    if not os.path.exists(path):
        fail(f"no file {path}")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def swap_one(layout, top):
    """Give one instance of a two-input NAND another library cell."""
    cells = {layout.cell(index).name: index for index in range(layout.cells())}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("NAND2x1_ASAP7_75t"):
            other = name.replace("NAND2x1", "NOR2x1")
            if other in cells:
                instance.cell_index = cells[other]
                print(f"Self-test: {name} at {instance.trans} swapped for {other}")
                return
    fail("self-test: found no NAND2x1 instance with a NOR2x1 in the library to swap")


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    if len(args) != 2:
        fail("usage: gds_base_layers.py START.gds CHANGED.gds [--swap-one]")
    routing, names = kit_layers()
    start, start_top = load(args[0])
    changed, changed_top = load(args[1])
    if "--swap-one" in sys.argv:
        swap_one(changed, changed_top)
    pairs = set()
    for layout in (start, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    base = sorted(pair for pair in pairs if pair not in routing)
    if not base:
        fail("no layer below M1 in either file")
    store = kdb.DeepShapeStore()
    differ = []
    print(f"{'layer':>8} {'name':<18} {'start':>10} {'changed':>10} {'xor':>6}")
    for layer, datatype in base:
        regions = []
        for layout, top in ((start, start_top), (changed, changed_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(kdb.Region())
            else:
                regions.append(kdb.Region(top.begin_shapes_rec(index), store))
        xor = regions[0] ^ regions[1]
        count = xor.count()
        print(f"{layer:>5}/{datatype:<2} {names.get((layer, datatype), '(not in the kit)'):<18} "
              f"{regions[0].count():>10} {regions[1].count():>10} {count:>6}")
        if count:
            differ.append(f"{layer}/{datatype}")
    if differ:
        fail(f"{len(differ)} of {len(base)} layers below M1 differ: {', '.join(differ)}")
    print(f"gds-base-layers: PASS: {len(base)} layers below M1 equal in {args[1]} and {args[0]}")


if __name__ == "__main__":
    main()
