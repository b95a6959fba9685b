"""Compares the routed chip before and after the ECO, net by net.

usage: eco_wires.py BEFORE.def AFTER.def NETS [NETS ...]

BEFORE and AFTER are the DEF of the routed database before the ECO and after
it (eco_wires.tcl). A net named in a NETS file was routed by the ECO and must
have a wire after it, unless a NETS file whose name ends in .removed names it:
the ECO removed that net (a clock balance stage's output), and it must be gone
after it. Every other net that had a wire before must have the same wiring
after it, written the same way: segments, vias and the router's patches
(RECT). Prints PASS or FAIL lines and exits 1 on a miss.
"""
import re
import sys


def wiring(path):
    """Net name -> its routing statements, connections left out."""
    nets = {}
    inside = False
    name, text = None, []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if name is None:
                match = re.match(r"- (\S+)", stripped)
                if not match:
                    raise SystemExit(f"FAIL unparsed line in {path}: {stripped}")
                name, text = match.group(1), [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";"):
                joined = " ".join(text)
                start = joined.find("+ ROUTED")
                nets[name] = joined[start:] if start >= 0 else ""
                name = None
    if not inside:
        raise SystemExit(f"FAIL no NETS section in {path}")
    return nets


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    before, after = wiring(sys.argv[1]), wiring(sys.argv[2])
    routed, removed = set(), set()
    for path in sys.argv[3:]:
        with open(path) as handle:
            names = {line.strip() for line in handle if line.strip()}
        (removed if path.endswith(".removed") else routed).update(names)
    routed -= removed
    had_wires = {name for name, text in before.items() if text}
    kept = sorted(had_wires - routed - removed)
    moved = [name for name in kept if before[name] != after.get(name, "")]
    missing = sorted(name for name in routed if not after.get(name))
    present = sorted(name for name in removed if name in after)
    patches = sum(before[name].count(" RECT ") for name in kept)
    print(f"nets with wires: {len(had_wires)} before, {sum(1 for t in after.values() if t)} after; "
          f"routed by the ECO: {len(routed)}; removed by it: {len(removed)}")
    print(f"{'PASS' if not moved else 'FAIL'} other nets' wiring: {len(kept) - len(moved)} of {len(kept)} "
          f"unchanged, with {patches} patches" + (f"; changed: {' '.join(moved[:10])}" if moved else ""))
    print(f"{'PASS' if not missing else 'FAIL'} ECO nets routed: {len(routed) - len(missing)} of {len(routed)}"
          + (f"; without a wire: {' '.join(missing[:10])}" if missing else ""))
    print(f"{'PASS' if not present else 'FAIL'} ECO nets removed: {len(removed) - len(present)} of {len(removed)} gone"
          + (f"; still present: {' '.join(present[:10])}" if present else ""))
    return 1 if moved or missing or present else 0


if __name__ == "__main__":
    sys.exit(main())
