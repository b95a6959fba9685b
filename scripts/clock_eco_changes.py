#!/usr/bin/env python3
"""Counts the clock network's cells that each ECO step added, removed and resized.

usage: clock_eco_changes.py WORK_DIR LABEL=DATABASE [LABEL=DATABASE ...]

The first database is the reference (the routed chip before the ECO); each
later one is compared with the one before it. clock_cells.tcl lists each
database's clock network in WORK_DIR.
"""
import concurrent.futures
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_cells.tcl")


def clock_cells(work, label, database):
    out = os.path.join(work, f"{label}.cells")
    log = os.path.join(work, f"{label}.log")
    env = dict(os.environ, CLOCK_CELLS_DB=database, CLOCK_CELLS_OUT=out)
    with open(log, "w") as handle:
        status = subprocess.call(["openroad", "-no_splash", "-exit", SCRIPT], env=env,
                                 stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(out):
        raise SystemExit(f"clock_eco_changes: clock_cells.tcl failed on {database}, see {log}")
    cells = {}
    with open(out) as handle:
        for line in handle:
            name, master = line.split()
            cells[name] = master
    return cells


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    work = sys.argv[1]
    os.makedirs(work, exist_ok=True)
    steps = [argument.split("=", 1) for argument in sys.argv[2:]]
    for label, database in steps:
        if not os.path.exists(database):
            raise SystemExit(f"clock_eco_changes: {database} ({label}) is missing")
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        lists = list(pool.map(lambda step: clock_cells(work, *step), steps))

    print(f"{'step':<16} {'added':>6} {'removed':>8} {'resized':>8} {'clock cells':>12}")
    print(f"{steps[0][0]:<16} {'':>6} {'':>8} {'':>8} {len(lists[0]):>12}")
    totals = [0, 0, 0]
    for (label, _), before, after in zip(steps[1:], lists, lists[1:]):
        added = sum(1 for name in after if name not in before)
        removed = sum(1 for name in before if name not in after)
        resized = sum(1 for name in after if name in before and after[name] != before[name])
        totals = [totals[0] + added, totals[1] + removed, totals[2] + resized]
        print(f"{label:<16} {added:>6} {removed:>8} {resized:>8} {len(after):>12}")
    print(f"{'all steps':<16} {totals[0]:>6} {totals[1]:>8} {totals[2]:>8} {len(lists[-1]):>12}")


if __name__ == "__main__":
    main()
