#!/usr/bin/env python3
# =============================================================================
# column_density.py : placed cell density in each floorplan column
# =============================================================================

"""Usage: column_density.py FLOORPLAN_REPORT FINAL_DEF

Sums the area of the standard cells whose centre lies in each column's
x-range of the generator's report (floorplan.txt), taps and fill left out,
and gives it over the column's area less its macros and their halos. Exits 1
where the report names no column or the DEF cannot be read.
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import check_floorplan  # noqa: E402
import floorplan  # noqa: E402

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def fail(message):
    sys.exit(f"column_density.py: {message}")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    report, final = (Path(argument) for argument in sys.argv[1:])
    if not report.is_file() or not final.is_file():
        fail("missing input")
    columns = [(name, float(start) * 1000, float(end) * 1000) for name, start, end in re.findall(
        r"^column (\w+)\s+(\S+) to\s+(\S+) um", report.read_text(), re.M)]
    if len(columns) != 7:
        fail(f"{report}: {len(columns)} columns, 7 expected")

    lefs = [floorplan.PLATFORM_DIR / "lef/asap7_tech_1x_201209.lef"]
    lefs += sorted((floorplan.PLATFORM_DIR / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [floorplan.PLATFORM_DIR / "lef/fakeram7_64x256.lef", floorplan.PLATFORM_DIR / "lef/fakeram7_256x34.lef"]
    masters, sites = floorplan.read_lef(lefs)
    layout = check_floorplan.Layout(final, sites["asap7sc7p5t"][1])
    core_x0, core_y0, core_x1, core_y1 = layout.core
    height = core_y1 - core_y0

    area = {name: 0.0 for name, _, _ in columns}
    boxes = []
    counted = 0
    for component in layout.components:
        master = masters.get(component["master"])
        if master is None:
            fail(f"{final}: no LEF for {component['master']}")
        width, depth = master["width"], master["height"]
        if master["class"].startswith("BLOCK"):
            if component["orient"] not in ("N", "S", "FN", "FS"):
                width, depth = depth, width
            boxes.append((component["x"] - floorplan.HALO, component["y"] - floorplan.HALO,
                          component["x"] + width + floorplan.HALO, component["y"] + depth + floorplan.HALO))
            continue
        if component["master"].startswith(PHYSICAL):
            continue
        centre = component["x"] + width / 2 - core_x0
        for name, start, end in columns:
            if start <= centre < end or (name == columns[-1][0] and centre == end):
                area[name] += width * depth
                counted += 1
                break
    if counted == 0:
        fail(f"{final}: no standard cell")

    # Macros and halos, counted once where halos overlap
    blocked = {}
    for name, start, end in columns:
        clipped = [(max(x0, core_x0 + start), y0, min(x1, core_x0 + end), y1)
                   for x0, y0, x1, y1 in boxes if min(x1, core_x0 + end) > max(x0, core_x0 + start)]
        edges = sorted({x for box in clipped for x in (box[0], box[2])})
        total = 0
        for left, right in zip(edges, edges[1:]):
            spans = sorted((y0, y1) for x0, y0, x1, y1 in clipped if x0 <= left and right <= x1)
            covered, top = 0, None
            for y0, y1 in spans:
                if top is None or y0 > top:
                    covered += y1 - y0
                    top = y1
                elif y1 > top:
                    covered += y1 - top
                    top = y1
            total += covered * (right - left)
        blocked[name] = total

    print(f"Placed standard-cell density by column, {final}")
    print()
    print("=========  ========  =============  ===============  =======")
    print("Column     Width um  Cells um2      Free area um2    Density")
    print("=========  ========  =============  ===============  =======")
    for name, start, end in columns:
        free = (end - start) * height - blocked[name]
        density = f"{100 * area[name] / free:.1f} %" if free > 0 else "-"
        print(f"{name:9s}  {(end - start) / 1000:8.2f}  {area[name] / 1e6:13,.1f}  {max(free, 0) / 1e6:15,.1f}  {density}")
    print("=========  ========  =============  ===============  =======")


if __name__ == "__main__":
    main()
