#!/usr/bin/env python3
# =============================================================================
# unit_counts.py : cell counts by unit from gatesyn cell usage
# =============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

UNITS = {
    "ipf_core_port":         "Core port",
    "ipf_retire_compactor":  "Retire compactor",
    "ipf_line_assembly":     "Line assembly",
    "ipf_write_buffer":      "Write buffer",
    "ipf_index_table":       "Index table",
    "ipf_line_cache":        "Line cache",
    "ipf_miss_control":      "Miss control",
    "ipf_replay_engine":     "Replay engine",
    "ipf_engine_arbiter":    "Arbiter and prefetch queue",
    "ipf_prefetch_queue":    "Arbiter and prefetch queue",
    "ipf_dup_filter":        "Duplicate filter",
    "ipf_cache_port":        "Cache port",
    "ipf_axi_slave":         "AXI slave and registers",
    "ipf_registers":         "AXI slave and registers",
    "ipf_bus_stages":        "Bus stages",
    "ipf_clock_divider":     "Wrappers",
    "ipf_clock_mux":         "Wrappers",
    "ipf_clock_gate":        "Wrappers",
    "ipf_reset_sync":        "Wrappers",
    "ipf_sram_64x256":       "Wrappers",
    "ipf_sram_256x34":       "Wrappers",
    "ipf_replay":            "Replay side interconnect",
    "ipf":                   "Top-level interconnect",
}

# Helpers are counted with the unit of the module that instantiates them.
HELPERS = {"ipf_round_robin", "ipf_line_check", "ipf_read_arbiter"}

ORDER = list(dict.fromkeys(UNITS.values()))

MACRO = re.compile(r"fakeram")
DRIVER_ONLY = re.compile(r"^(BUF|HB|TIE)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")

# -----------------------------------------------------------------------------
# Reading the cell usage report
# -----------------------------------------------------------------------------


def read_usage(path):
    """{module: (cells {type: count}, submodules {module: count})}."""
    modules = {}
    name = None
    for line in Path(path).read_text().splitlines():
        head = re.match(r"=== (.+) ===", line.strip())
        if head:
            name = head.group(1)
            modules[name] = (collections.Counter(), collections.Counter())
            continue
        words = line.split()
        if name is None or name == "design hierarchy" or len(words) != 3 or not words[0].isdigit():
            continue
        count, area, kind = int(words[0]), words[1], words[2]
        if area == "-":
            if kind not in ("ports", "submodules"):
                modules[name][1][kind] += count
        elif kind != "cells":
            modules[name][0][kind] += count
    return modules


def base_name(module):
    return re.sub(r"(\$\w+|__[0-9a-f]+)+$", "", module)


def unit_of(module, parent_unit):
    base = base_name(module)
    if base in HELPERS and parent_unit:
        return parent_unit
    return UNITS.get(base, base)


def by_unit(modules, top="ipf"):
    """{unit: Counter of cell types}, every instance of a module counted."""
    units = collections.defaultdict(collections.Counter)

    def walk(module, copies, parent_unit):
        cells, children = modules[module]
        unit = unit_of(module, parent_unit)
        for kind, count in cells.items():
            units[unit][kind] += count * copies
        for child, count in children.items():
            walk(child, copies * count, unit)

    walk(top, 1, None)
    return units


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------


def figures(cells):
    macros = sum(count for kind, count in cells.items() if MACRO.search(kind))
    drivers = sum(count for kind, count in cells.items() if DRIVER_ONLY.match(kind))
    registers = sum(count for kind, count in cells.items() if REGISTER.match(kind))
    total = sum(cells.values())
    slvt = sum(count for kind, count in cells.items() if kind.endswith("_SL"))
    return {
        "instances":   total,
        "cells":       total - macros,
        "logic_cells": total - macros - drivers,
        "registers":   registers,
        "macros":      macros,
        "slvt_pct":    100.0 * slvt / max(total - macros, 1),
    }


def unit_cells(grouped):
    units = by_unit(read_usage(grouped))
    return {unit: sum(count for kind, count in cells.items() if not MACRO.search(kind)) for unit, cells in units.items()}


def flat_cells(flat):
    modules = read_usage(flat)
    return modules.get("ipf", (collections.Counter(), None))[0]


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------


def rule(widths):
    return "  ".join("=" * width for width in widths)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = [rule(widths)]
    lines.append("  ".join(str(text).ljust(width) if i == 0 else str(text).rjust(width)
                           for i, (text, width) in enumerate(zip(header, widths))))
    lines.append(rule(widths))
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) if i == 0 else str(text).rjust(width)
                               for i, (text, width) in enumerate(zip(row, widths))))
    lines.append(rule(widths))
    return "\n".join(lines)


def units_in_order(found):
    return [unit for unit in ORDER if unit in found] + sorted(set(found) - set(ORDER))


def one_run(flat, grouped):
    units = unit_cells(grouped)
    rows = [[unit, f"{units[unit]:,}"] for unit in units_in_order(units)]
    rows.append(["Sum of units", f"{sum(units.values()):,}"])
    text = [table(["Unit", "Cells"], rows), ""]
    numbers = figures(flat_cells(flat))
    rows = [[name, f"{value:,.1f}" if name == "slvt_pct" else f"{value:,}"] for name, value in numbers.items()]
    text.append(table(["Figure", "Flat netlist"], rows))
    return "\n".join(text)


def depth_table(runs):
    counts = {depth: unit_cells(Path(folder) / "grouped" / "cell_usage.txt") for depth, folder in runs}
    numbers = {depth: figures(flat_cells(Path(folder) / "cell_usage.txt")) for depth, folder in runs}
    depths = [depth for depth, _ in runs]
    found = set().union(*counts.values())
    rows = [[unit] + [f"{counts[depth].get(unit, 0):,}" for depth in depths] for unit in units_in_order(found)]
    rows.append(["Sum of units"] + [f"{sum(counts[depth].values()):,}" for depth in depths])
    for name in ("cells", "logic_cells", "registers", "macros", "instances", "slvt_pct"):
        rows.append([name] + [f"{numbers[depth][name]:,.1f}" if name == "slvt_pct" else f"{numbers[depth][name]:,}"
                              for depth in depths])
    return table(["Unit"] + [f"DEPTH {depth}" for depth in depths], rows)


def main():
    parser = argparse.ArgumentParser(description="Cell counts by unit")
    parser.add_argument("--flat")
    parser.add_argument("--grouped")
    parser.add_argument("--table", nargs="+", metavar="DEPTH=FOLDER")
    args = parser.parse_args()
    if args.table:
        print(depth_table([tuple(item.split("=", 1)) for item in args.table]))
    elif args.flat and args.grouped:
        print(one_run(args.flat, args.grouped))
    else:
        parser.error("give --flat and --grouped, or --table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
