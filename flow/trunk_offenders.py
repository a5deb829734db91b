#!/usr/bin/env python3
# =============================================================================
# trunk_offenders.py : clock trunks without their rule or off M6 and M7
# =============================================================================

"""List the clock trunk nets that lost their rule or have wire off M6 and M7.

Usage: trunk_offenders.py GLOBAL_ROUTE_DEF ROUTED_DEF

Prints one line for each clock trunk of ROUTED_DEF that misses: the net name,
then what it misses. A trunk misses when it has lost the non-default rule it
had in GLOBAL_ROUTE_DEF, or when it has wire off M6 and M7 further than the
pin access reach of the rule report from every pin of its own net. Prints
nothing when every trunk passes.
"""

import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402
import floorplan  # noqa: E402
import rule_report  # noqa: E402


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    global_def, routed_def = sys.argv[1:3]
    settings = floorplan.read_settings(floorplan.FLOW_DIR / "config_route.mk")
    tech = floorplan.PLATFORM_DIR / "lef/asap7_tech_1x_201209.lef"
    lefs = sorted((floorplan.PLATFORM_DIR / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [floorplan.PLATFORM_DIR / "lef/fakeram7_64x256.lef", floorplan.PLATFORM_DIR / "lef/fakeram7_256x34.lef"]
    cells = rule_report.read_cells(lefs)
    _, sites = floorplan.read_lef([*lefs, tech])
    widths = rule_report.layer_widths(tech)

    before = {name: rule for name, (_, _, rule) in rule_report.read_nets(Path(global_def).read_text()).items()}

    text = Path(routed_def).read_text()
    layout = check_floorplan.Layout(routed_def, sites["asap7sc7p5t"][1])
    vias = check_floorplan.lef_vias(tech)
    vias.update(layout.vias)
    rules = rule_report.nondefault_widths(text)
    nets = rule_report.read_nets(text)
    components = {component["name"]: component["master"] for component in layout.components}
    clock, leaves = rule_report.clock_network(nets, components, cells, settings["CLOCK_DIVIDER"])

    for name in sorted(clock - leaves):
        connections, routing, rule = nets[name]
        misses = []
        if before.get(name) and rule != before[name]:
            misses.append(f"rule {before[name]} lost")

        net_widths = dict(widths, **rules.get(rule, {}))
        pins = rule_report.pin_boxes(connections, layout, cells)
        off_layers = defaultdict(int)
        for layer, length, rectangle in rule_report.net_shapes(routing, net_widths, vias):
            if layer.startswith("M") and layer not in rule_report.TRUNK_LAYERS \
                    and not rule_report.near(rectangle, pins):
                off_layers[layer] += length
        if off_layers:
            misses.append("wire off M6 and M7: " + ", ".join(
                f"{layer} {length / 1000:.3f} um" for layer, length in sorted(off_layers.items())))

        if misses:
            print(name, "; ".join(misses))


if __name__ == "__main__":
    main()
