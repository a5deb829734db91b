#!/usr/bin/env python3
# =============================================================================
# cell_report.py : SLVT share, utilization and outline of the final layout
# =============================================================================

"""Check the final layout's cells and outline against the specification.

Usage: cell_report.py FLOORPLAN_DEF FINAL_DEF REPORT

The starting utilization is read from the floorplan, the rest from the final
DEF. Exits 1 on a miss.
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402
import floorplan  # noqa: E402

# =============================================================================
# Targets (Capoeira-IPF specification, section 8)
# =============================================================================

SLVT_SHARE  = 32.0      # percent of the cells at most
PHYSICAL    = ("FILLER", "DECAP", "TAPCELL")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    floorplan_path, final_path, report_path = sys.argv[1:4]
    lefs = [floorplan.PLATFORM_DIR / "lef/asap7_tech_1x_201209.lef"]
    lefs += sorted((floorplan.PLATFORM_DIR / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [floorplan.PLATFORM_DIR / "lef/fakeram7_64x256.lef", floorplan.PLATFORM_DIR / "lef/fakeram7_256x34.lef"]
    masters, sites = floorplan.read_lef(lefs)
    row_height = sites["asap7sc7p5t"][1]
    start, final = (check_floorplan.Layout(path, row_height) for path in (floorplan_path, final_path))
    lines = []
    misses = 0

    def check(ok, label, detail):
        nonlocal misses
        misses += not ok
        lines.append(f"{'pass' if ok else 'MISS'}  {label:46s} {detail}")

    def utilization(layout, names):
        used = sum(masters[name]["width"] * masters[name]["height"] for name in names
                   if name in masters and not name.startswith(("FILLER", "DECAP")))
        x0, y0, x1, y1 = layout.core
        return 100 * used / ((x1 - x0) * (y1 - y0))

    # SLVT share of the logic cells, taps, fill and macros left out
    cells = [component["master"] for component in final.components
             if not component["master"].startswith(PHYSICAL) and masters[component["master"]]["class"] == "CORE"]
    slvt = sum(name.endswith("_ASAP7_75t_SL") for name in cells)
    share = 100 * slvt / len(cells)
    check(share <= SLVT_SHARE, "SLVT share of the cells", f"{share:.1f} % ({slvt} of {len(cells)}, limit {SLVT_SHARE:.0f} %)")

    # Utilization: cells, taps and macros over the core
    # The core is the one sized at RTL freeze, so the starting utilization
    # of a later netlist is bounded from above and given with the freeze's.
    settings = check_floorplan.floorplan.level_settings()
    netlist_share = utilization(start, start.masters)
    limit = 100 * float(settings["IPF_UTILIZATION"]) + check_floorplan.TOLERANCE
    check(netlist_share <= limit, "starting utilization, netlist with scan flops",
          f"{netlist_share:.1f} % in the frozen core (at most {limit:.1f}, "
          f"{settings['IPF_FROZEN_SHARE']} at the outline's derivation)")
    lines.append(f"      {'final utilization':46s} {utilization(final, final.masters):.1f} %")

    # Outline
    x0, y0, x1, y1 = final.core
    check(abs((y1 - y0) / (x1 - x0) - check_floorplan.ASPECT) < 1e-3, "core 1.5 times taller than wide",
          f"{(x1 - x0) / 1000:.3f} x {(y1 - y0) / 1000:.3f} um")
    x0, y0, x1, y1 = final.die
    check(abs((y1 - y0) / (x1 - x0) - check_floorplan.ASPECT) < 1e-3, "outline 1.5 times taller than wide",
          f"{(x1 - x0) / 1000:.3f} x {(y1 - y0) / 1000:.3f} um")

    lines.append(f"{misses} missed")
    Path(report_path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
