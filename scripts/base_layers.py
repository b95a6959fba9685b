"""Compares the cells of two layouts of the chip, written as DEF.

usage: base_layers.py BEFORE.def AFTER.def

A fix in metal alone must leave every cell as it was: the same cells, each
of the same master, with the same placement status, origin and orientation.
The base layers (wells, diffusion, poly, implants and contacts) are drawn by
the cells alone, so equal components mean equal base layers; the fix's own
wires and vias are metal. Prints PASS or FAIL lines and exits 1 on a miss;
a COMPONENTS entry that does not parse fails too.
"""
import re
import sys

ENTRY = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;$")


def components(path):
    """Cell name -> (master, status, x, y, orientation)."""
    cells = {}
    declared = None
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                match = re.match(r"COMPONENTS (\d+) ;", stripped)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            entry.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            match = ENTRY.match(text)
            if not match:
                raise SystemExit(f"FAIL unparsed component in {path}: {text}")
            name, master, status, x, y, orient = match.groups()
            cells[name] = (master, status, int(x), int(y), orient)
    if declared is None:
        raise SystemExit(f"FAIL no COMPONENTS section in {path}")
    if len(cells) != declared:
        raise SystemExit(f"FAIL {path} declares {declared} components and lists {len(cells)}")
    return cells


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: base_layers.py BEFORE.def AFTER.def")
    before = components(sys.argv[1])
    after = components(sys.argv[2])
    misses = 0
    for name in sorted(set(before) - set(after)):
        print(f"FAIL cell {name} removed")
        misses += 1
    for name in sorted(set(after) - set(before)):
        print(f"FAIL cell {name} added ({after[name][0]})")
        misses += 1
    for name in sorted(set(before) & set(after)):
        if before[name] != after[name]:
            print(f"FAIL cell {name} changed: {before[name]} to {after[name]}")
            misses += 1
    if misses:
        print(f"FAIL {misses} cells added, removed or changed")
        sys.exit(1)
    print(f"PASS {len(before)} cells of {len(before)} unchanged in master, status, origin and orientation")


if __name__ == "__main__":
    main()
