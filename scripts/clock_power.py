#!/usr/bin/env python3
# =============================================================================
# clock_power.py : clock tree power by level
# =============================================================================

"""Join the per-instance power of the sign-off analysis with the level and
role of each clock cell from the clock stage report, and print the clock
power by level with its total.

Usage: clock_power.py [--cells TSV] [--power TSV] [--run NAME]

Exits 1 on a missing input, a line that cannot be read, a clock cell that the
power table lacks or gives another cell type, or an empty list. A cell that
the power table gives in another threshold flavour of the same type counts
as the same, since the grade's ECO may give a clock gate its SLVT twin.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CELL_HEADER  = ["instance", "cell", "clock", "level", "role", "fanout", "wire_um"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ROLE_ORDER   = ["trunk", "divider", "mux", "gate", "below gate", "leaf", "gated leaf"]
FLAVOUR      = re.compile(r"_(L|SL|R)$")


def fail(message):
    sys.exit(f"clock_power.py: {message}")


def read_table(path, header):
    """Rows of a tab-separated table whose first line is the header given."""
    if not Path(path).is_file():
        fail(f"missing input {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        yield number, fields


# =============================================================================
# Inputs
# =============================================================================

def read_cells(path):
    """{instance: (cell, clock, level, role)} of the clock cell list."""
    cells = {}
    for number, (instance, cell, clock, level, role, fanout, wire) in read_table(path, CELL_HEADER):
        try:
            level, fanout, wire = int(level), int(fanout), float(wire)
        except ValueError:
            fail(f"{path}:{number}: cannot read level, fanout or wire")
        if role not in ROLE_ORDER:
            fail(f"{path}:{number}: unknown role '{role}'")
        if instance in cells:
            fail(f"{path}:{number}: {instance} listed twice")
        cells[instance] = (cell, clock, level, role)
    if not cells:
        fail(f"{path}: no clock cells")
    return cells


def read_power(path):
    """{instance: (cell, internal, switching, leakage, total)} in watts."""
    power = {}
    for number, fields in read_table(path, POWER_HEADER):
        try:
            internal, switching, leakage, total = map(float, fields[2:])
        except ValueError:
            fail(f"{path}:{number}: cannot read '{chr(9).join(fields)}'")
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            fail(f"{path}:{number}: parts do not add up to the total")
        power[fields[0]] = (fields[1], internal, switching, leakage, total)
    return power


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cells", default=ROOT / "build/layout/checks/clock_cells_TC.tsv")
    parser.add_argument("--power", default=ROOT / "build/signoff/ipf/power/instances.tsv")
    parser.add_argument("--run", default="", help="run named in the title")
    args = parser.parse_args()

    cells = read_cells(args.cells)
    power = read_power(args.power)

    missing = sorted(name for name in cells if name not in power)
    if missing:
        fail(f"{len(missing)} clock cells missing from {args.power}, first {missing[0]}")
    for name, (cell, *_) in cells.items():
        if FLAVOUR.sub("", power[name][0]) != FLAVOUR.sub("", cell):
            fail(f"{name} is {cell} in {args.cells} and {power[name][0]} in {args.power}")

    # Sums by clock, level and role, in mW
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, clock, level, role) in cells.items():
        row = rows[(clock, level, role)]
        row[0] += 1
        for index, value in enumerate(power[name][1:], 1):
            row[index] += value * 1e3

    title = "Clock power by level at TT (mW)" + (f", run {args.run}" if args.run else "")
    rule = "=======  =====  ==========  =====  ========  =========  =======  ======"
    print(title)
    print()
    print(rule)
    print(f"{'clock':<7}  {'level':>5}  {'role':<10}  {'cells':>5}  {'internal':>8}  {'switching':>9}  {'leakage':>7}  {'total':>6}")
    print(rule)
    clocks = sorted({key[0] for key in rows}, key=lambda clock: -sum(row[0] for key, row in rows.items() if key[0] == clock))
    for clock in clocks:
        for key in sorted((key for key in rows if key[0] == clock), key=lambda key: (key[1], ROLE_ORDER.index(key[2]))):
            count, internal, switching, leakage, total = rows[key]
            print(f"{clock:<7}  {key[1]:>5}  {key[2]:<10}  {count:>5}  {internal:>8.3f}  {switching:>9.3f}  {leakage:>7.3f}  {total:>6.3f}")
    print(rule)

    # Totals by level, by role and by kind
    by_level = collections.defaultdict(lambda: [0, 0.0])
    by_role = collections.defaultdict(lambda: [0, 0.0])
    for (clock, level, role), row in rows.items():
        for totals, key in ((by_level, level), (by_role, role)):
            totals[key][0] += row[0]
            totals[key][1] += row[4]
    print()
    for level in sorted(by_level):
        print(f"level {level:<6} {by_level[level][0]:>5} cells  {by_level[level][1]:7.3f} mW")
    print()
    for role in ROLE_ORDER:
        if role in by_role:
            print(f"{role:<12} {by_role[role][0]:>5} cells  {by_role[role][1]:7.3f} mW")
    gates = by_role["gate"][1] if "gate" in by_role else 0.0
    total = sum(row[4] for row in rows.values())
    kept = sum(row[4] for key, row in rows.items() if key[2] not in ("divider", "mux"))
    print()
    print(f"clock cells {len(cells)}, total {total:.3f} mW")
    print(f"buffers, inverters and gates {kept:.3f} mW, of which gates {gates:.3f} mW")
    print("register clock pins: not split, the power table gives each register's power as one figure")


if __name__ == "__main__":
    main()
