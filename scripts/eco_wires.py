"""Compares the routed chip before and after the ECO, net by net.

usage: eco_wires.py BEFORE.txt AFTER.txt NETS.txt [NETS.txt ...]

BEFORE and AFTER are written by eco_wires.tcl. A net named in a NETS file was
routed by the ECO and must have a wire after it; every other net that had a
wire before must have the same shapes after it: the same vias, and on each
layer the same area once its rectangles are merged (the router may split a
wire into other segments). Prints PASS or FAIL lines and exits 1 on a miss.
"""
import sys

import klayout.db as kdb


def read(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if "|" not in line:
                raise SystemExit(f"FAIL unparsed line {number} of {path}")
            name, shapes = line.split("|", 1)
            nets[name] = shapes
    return nets


def geometry(shapes):
    layers, vias = {}, set()
    for item in shapes.split(","):
        fields = item.split()
        if not fields:
            continue
        if fields[0] == "S" and len(fields) == 6:
            layers.setdefault(fields[1], kdb.Region()).insert(kdb.Box(*map(int, fields[2:6])))
        elif fields[0] == "V" and len(fields) == 4:
            vias.add(item)
        else:
            raise SystemExit(f"FAIL unparsed shape {item!r}")
    return {layer: region.merged() for layer, region in layers.items()}, vias


def same(before, after):
    if before == after:
        return True
    layers_before, vias_before = geometry(before)
    layers_after, vias_after = geometry(after)
    if vias_before != vias_after or set(layers_before) != set(layers_after):
        return False
    return all((layers_before[layer] ^ layers_after[layer]).is_empty() for layer in layers_before)


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    before, after = read(sys.argv[1]), read(sys.argv[2])
    routed = set()
    for path in sys.argv[3:]:
        with open(path) as handle:
            routed.update(line.strip() for line in handle if line.strip())
    missing = sorted(name for name in routed if not after.get(name))
    moved = sorted(name for name, shapes in before.items()
                   if name not in routed and not same(shapes, after.get(name, "")))
    kept = len(before) - len(routed & set(before))
    print(f"nets with wires: {len(before)} before, {len(after)} after; routed by the ECO: {len(routed)}")
    print(f"{'PASS' if not moved else 'FAIL'} other nets' wires: {kept - len(moved)} of {kept} unchanged"
          + (f", changed: {' '.join(moved[:10])}" if moved else ""))
    print(f"{'PASS' if not missing else 'FAIL'} ECO nets routed: {len(routed) - len(missing)} of {len(routed)}"
          + (f", without a wire: {' '.join(missing[:10])}" if missing else ""))
    return 1 if moved or missing else 0


if __name__ == "__main__":
    sys.exit(main())
