#!/usr/bin/env python3
# =============================================================================
# level_table.py : two signed-off layouts side by side
# =============================================================================

"""Usage: level_table.py NAME=BUILD:LAYOUT:LEVEL NAME=BUILD:LAYOUT:LEVEL

Prints a reStructuredText table of two signed-off layouts. Each argument
names a column, the build folder, the layout folder under it and the
sign-off level, for example ipf=build:layout:ipf. The figures come from the
sign-off's report, the layout's own checks (clock check, cell report, rule
report), its global routing log, its final DEF and its scan chain list.
Exits 1 where any of them is missing or cannot be read.
"""

import json
import re
import sys
from pathlib import Path

MODES   = ["func", "shift"]
CORNERS = [("SS", "WC"), ("TT", "TC"), ("FF", "BC")]
LAYERS  = [f"M{level}" for level in range(1, 8)]
HOLD    = re.compile(r"^\s*- (hold\S*) (HB4xp67\S*) ", re.M)


def fail(message):
    sys.exit(f"level_table.py: {message}")


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def one(pattern, text, source):
    found = re.findall(pattern, text, re.M)
    if not found:
        fail(f"{source}: no line matches {pattern!r}")
    return found[-1]


def figures(build, layout, level):
    """Every figure of one layout, by row label."""
    root = Path(build)
    place = root / layout
    report = json.loads(read(root / "signoff" / level / "report.json"))
    if report.get("verdict") is None:
        fail(f"{level}: the sign-off report holds no verdict")
    values = report["figures"]
    checks = report["checks"]

    def figure(name):
        if name not in values:
            fail(f"{level}: the sign-off report has no figure {name}")
        return values[name]

    rows = {}
    rows["sign-off"] = report["verdict"]
    rows["die (um)"] = f"{figure('die_width_um'):.3f} x {figure('die_height_um'):.3f}"
    rows["die area (um2)"] = f"{figure('die_area_um2'):,.1f}"
    rows["core (um)"] = f"{figure('core_width_um'):.3f} x {figure('core_height_um'):.3f}"

    cells = read(place / "checks" / "cells.rpt")
    rows["utilization, netlist"] = one(r"starting utilization, netlist with scan flops\s+(\S+ %)", cells, "cells.rpt")
    rows["utilization, placed"] = f"{figure('utilisation_pct'):.1f} %"
    rows["placed cells"] = f"{figure('placed_cells'):,}"
    rows["cell area (um2)"] = f"{figure('cell_area_um2'):,.1f}"
    rows["SLVT share"] = one(r"SLVT share of the cells\s+(\S+ %)", cells, "cells.rpt")

    final = read(place / "final.def")
    holds = HOLD.findall(final)
    rows["hold cells"] = f"{len(holds):,}"

    for mode in MODES:
        for corner, name in CORNERS:
            clock = read(place / "checks" / f"clock_{mode}-{name}.rpt")
            setup, setup_tns, hold, hold_tns = one(
                rf"^info  {corner}\s+{mode}\s+setup wns\s+(\S+) ps\s+tns\s+(\S+) ps\s+hold wns\s+(\S+) ps\s+tns\s+(\S+) ps",
                clock, f"clock_{mode}-{name}.rpt")
            rows[f"setup WNS / TNS, {mode}, {corner} (ps)"] = f"{float(setup):+.1f} / {float(setup_tns):.1f}"
            rows[f"hold WNS / TNS, {mode}, {corner} (ps)"] = f"{float(hold):+.1f} / {float(hold_tns):.1f}"
    clock = read(place / "checks" / "clock_func-WC.rpt")
    insertion = one(r"^(?:pass|MISS)  clk\s+insertion\s+(\S+) ps", clock, "clock_func-WC.rpt")
    skew = one(r"^(?:pass|MISS)  clk\s+skew\s+(\S+) ps", clock, "clock_func-WC.rpt")
    rows["clk insertion / skew, SS (ps)"] = f"{insertion} / {skew}"

    logic = figure("power_mw") - figure("macro_power_mw")
    rows["logic power, TT (mW)"] = f"{logic:.2f}"
    rows["clock power, TT (mW)"] = f"{figure('clock_power_mw'):.2f}"
    rows["leakage, TT (mW)"] = f"{figure('leakage_power_mw'):.4f}"
    drops = {item["name"]: item["text"].split()[0] for item in checks["ir"]["items"]}
    if "drop/VDD" not in drops or "drop/VSS" not in drops:
        fail(f"{level}: the sign-off report has no drop per rail")
    rows["IR drop VDD / VSS"] = f"{float(drops['drop/VDD']):.2f} % / {float(drops['drop/VSS']):.2f} %"

    routing = read(place / "logs" / "asap7" / "ipf" / "base" / "5_1_grt.log")
    overflow = one(r"GRT-9038\] Overflow: (\d+) tracks on (\d+) gcell edges", routing, "5_1_grt.log")
    rows["edges over adjusted capacity"] = overflow[1]
    rows["DRC"] = f"{figure('drc_violations'):.0f}"
    for layer in LAYERS:
        rows[f"wire {layer} (um)"] = f"{figure(f'wire_length_{layer}_um'):,.0f}"
    rows["wire, all (um)"] = f"{figure('wire_length_um'):,.0f}"

    rules = read(place / "checks" / "rules.rpt")
    rows["rule report"] = "clean" if "MISS" not in rules else "missed"

    chains = [line.split() for line in read(root / ("scan" if layout == "layout" else f"{layout}/scan")
                                             / "chains.txt").splitlines() if line and not line.startswith("#")]
    lengths = sorted(int(chain[1]) for chain in chains)
    if not lengths:
        fail(f"{level}: no scan chain")
    rows["scan chains, flops"] = f"{len(lengths)} of {lengths[0]} to {lengths[-1]}"
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    columns = []
    for argument in sys.argv[1:]:
        name, _, spec = argument.partition("=")
        parts = spec.split(":")
        if not name or len(parts) != 3:
            sys.exit(__doc__)
        columns.append((name, figures(*parts)))

    labels = list(columns[0][1])
    widths = [max(len(label) for label in labels)] + \
             [max(len(name), *(len(rows[label]) for label in labels)) for name, rows in columns]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(["Figure"] + [name for name, _ in columns], widths)).rstrip())
    print(rule)
    for label in labels:
        cells = [label] + [rows[label] for _, rows in columns]
        print("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
