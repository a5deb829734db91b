#!/usr/bin/env python3
# =============================================================================
# column_areas.py : standard-cell area of each floorplan column's units
# =============================================================================

"""Sum the standard-cell area of the units of each standard-cell column in a
final layout, with placement padding and the hold and repair cells that the
units drew, to size the columns of a derivative.

Usage: column_areas.py FINAL_DEF

Named cells take the column of their unit. Cells with generated names, and
the flow's buffers and hold cells, take the most common column of the
assigned cells and ports on their nets, repeated until nothing changes.
The clock tree's cells are left out and counted apart, and the clock gates
count in their units. Exits 1 on a
DEF that cannot be read, or if unassigned cells hold more than 1% of the area.
"""

import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan  # noqa: E402

# =============================================================================
# Units of each column (Capoeira-IPF specification, section 14.2)
# =============================================================================

COLUMNS = ["core_bands", "line_channel", "write_channel", "bus_column", "cache_strip"]

UNITS = [
    ("core_bands",    r"core_slot\[\d+\]\.u_core_port\."),
    ("core_bands",    r"core_slot\[\d+\]\.u_compactor\."),
    ("core_bands",    r"u_replay\.engine_slot\[\d+\]\."),
    ("core_bands",    r"u_replay\.core_slot\[\d+\]\."),
    ("core_bands",    r"u_replay\.u_dup_filter\."),
    ("core_bands",    r"u_replay\.u_index_table\."),
    ("core_bands",    r"u_replay\.u_read_arbiter"),
    ("core_bands",    r"u_registers\."),
    ("core_bands",    r"u_axi_slave\."),
    ("core_bands",    r"u_(axi_)?reset_sync\."),
    ("core_bands",    r"u_clock_(divider|mux)\."),
    ("line_channel",  r"u_replay\.u_line_cache\."),
    ("write_channel", r"core_slot\[\d+\]\.u_line_assembly\."),
    ("write_channel", r"u_write_buffer\."),
    ("bus_column",    r"u_bus_stages\."),
    ("cache_strip",   r"u_cache_port\."),
]

PORTS = [
    ("core_bands",  r"(core\d+_|axi_|scan_|clk|rst)"),
    ("bus_column",  r"bus_"),
    ("cache_strip", r"cache_"),
]

PHYSICAL  = re.compile(r"^(FILLER|DECAP|TAPCELL)")
HOLD      = re.compile(r"^HB4xp67")
MAX_PINS  = 32        # larger nets (scan enable, resets) carry no unit
SCAN_PINS = {"SI"}    # the scan chain crosses units, so its links are not used
SHARE_MAX = 1.0       # percent of the area left unassigned

PLATFORM_DIR = floorplan.PLATFORM_DIR


def fail(message):
    sys.exit(f"column_areas.py: {message}")


# =============================================================================
# Kit
# =============================================================================

def read_pins(paths):
    """{master: {pin: direction}} of the signal pins of every LEF macro."""
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            signals = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                signals[pin.group(1)] = direction.group(1) if direction else "INPUT"
            pins[macro.group(1)] = signals
    return pins


# =============================================================================
# Layout
# =============================================================================

def read_def(path):
    """Components, ports and nets (name, use, [(instance, pin)]) of a DEF."""
    components = {}
    ports = []
    nets = []
    declared = {}
    ended = set()
    section = None
    net = None
    collecting = False
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            head = stripped.split(" ", 1)[0]
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = head
                count = stripped.split()[1:2]
                if not count or not count[0].isdigit():
                    fail(f"{path}:{number}: cannot read '{stripped}'")
                declared[head] = int(count[0])
                continue
            if head == "END" and section and stripped.split()[1:2] == [section]:
                ended.add(section)
                section = None
                continue

            fields = stripped.split()
            if head == "-" and len(fields) < {"COMPONENTS": 3, "PINS": 2, "NETS": 2}.get(section, 0):
                fail(f"{path}:{number}: cannot read '{stripped}'")
            if section == "COMPONENTS" and head == "-":
                components[fields[1]] = fields[2]
            elif section == "PINS" and head == "-":
                ports.append(fields[1])
            elif section == "NETS":
                if head == "-":
                    net = [fields[1], "SIGNAL", []]
                    nets.append(net)
                    collecting = True
                elif head not in ("(", "+", "NEW", ";"):
                    continue
                if collecting and head in ("-", "("):
                    body = stripped.split(" + ", 1)[0]
                    net[2] += re.findall(r"\( (\S+) (\S+) \)", body)
                if " + " in f" {stripped}":
                    collecting = False
                    use = re.search(r"\+ USE (\w+)", stripped)
                    if use:
                        net[1] = use.group(1)

    for name, count in (("COMPONENTS", len(components)), ("PINS", len(ports)), ("NETS", len(nets))):
        if name not in declared or name not in ended:
            fail(f"{path}: no complete {name} section")
        if declared[name] != count:
            fail(f"{path}: {name} declares {declared[name]} entries but holds {count}")
    return components, ports, nets


# =============================================================================
# Assignment
# =============================================================================

def column_of(name, table):
    plain = name.replace("\\", "")
    for column, pattern in table:
        if re.match(pattern, plain):
            return column
    return None


def propagate(labels, neighbours):
    """Give each unlabelled node the most common label among its neighbours.

    Every round reads the labels of the round before, so the result does not
    depend on the order of the nodes. Returns the nodes whose vote was split.
    """
    split = set()
    while True:
        found = {}
        for node, others in neighbours.items():
            if node in labels:
                continue
            votes = collections.Counter(labels[other] for other in others if other in labels)
            if not votes:
                continue
            ranked = sorted(votes.items(), key=lambda item: (-item[1], COLUMNS.index(item[0])))
            found[node] = ranked[0][0]
            if len(ranked) > 1:
                split.add(node)
        if not found:
            return split
        labels.update(found)


# =============================================================================
# Report
# =============================================================================

def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    def_path = sys.argv[1]

    # Kit
    lefs = [PLATFORM_DIR / "lef/asap7_tech_1x_201209.lef"]
    lefs += sorted((PLATFORM_DIR / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [PLATFORM_DIR / "lef/fakeram7_64x256.lef", PLATFORM_DIR / "lef/fakeram7_256x34.lef"]
    missing = [str(path) for path in lefs if not path.is_file()]
    if missing:
        fail(f"no LEF {', '.join(missing)}")
    masters, sites = floorplan.read_lef(lefs)
    pins = read_pins(lefs)
    site_width, row_height = sites["asap7sc7p5t"]

    # Layout
    components, ports, nets = read_def(def_path)
    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        fail(f"{def_path}: no LEF for {', '.join(unknown[:5])}")
    strangers = sorted({instance for _, _, members in nets for instance, _ in members
                        if instance != "PIN" and instance not in components})
    if strangers:
        fail(f"{def_path}: nets name instances that are not components, {', '.join(strangers[:5])}")

    # Clock cells
    clock_cells = set()
    for name, use, members in nets:
        if use != "CLOCK":
            continue
        for instance, pin in members:
            if instance != "PIN" and pins[components[instance]].get(pin) == "OUTPUT" \
                    and not components[instance].startswith("ICG"):
                clock_cells.add(instance)

    # Logic cells
    cells = {}
    macros = 0
    physical = 0
    for name, master in components.items():
        if masters[master]["class"].startswith("BLOCK"):
            macros += 1
        elif PHYSICAL.match(master):
            physical += 1
        elif name not in clock_cells:
            cells[name] = master

    # Named cells and ports
    labels = {}
    outside = collections.Counter()
    for name in cells:
        column = column_of(name, UNITS)
        if column:
            labels[name] = column
        elif "." in name:
            unit = re.match(r"([A-Za-z]\w*(\\\[\d+\\\])?)(\.[A-Za-z]\w*)?", name).group(0)
            outside[re.sub(r"\\\[\d+\\\]", "[*]", unit)] += 1
    named = set(labels)
    loose = []
    for port in ports:
        column = column_of(port, PORTS)
        if column:
            labels[f"PIN {port}"] = column
        elif port not in ("VDD", "VSS"):
            loose.append(port)

    # Nets
    neighbours = collections.defaultdict(list)
    for name, use, members in nets:
        if use == "CLOCK" or len(members) > MAX_PINS:
            continue
        nodes = []
        for instance, pin in members:
            if instance == "PIN":
                nodes.append(f"PIN {pin}")
            elif instance in cells and pin not in SCAN_PINS:
                nodes.append(instance)
        for node in nodes:
            if node in cells and node not in labels:
                neighbours[node] += [other for other in nodes if other != node]
    split = propagate(labels, neighbours)

    # Areas
    def area(master):
        return masters[master]["width"] * masters[master]["height"] / 1e6

    def padding(master):
        # Same rule as the flow's padding script, which covers the scan flops
        # with their five signal pins.
        padded = masters[master]["class"] == "CORE" and len(pins[master]) >= 5
        return 2 * site_width * row_height / 1e6 if padded else 0.0

    totals = {column: collections.Counter() for column in COLUMNS}
    unassigned = []
    for name, master in cells.items():
        column = labels.get(name)
        if column is None:
            unassigned.append(name)
            continue
        row = totals[column]
        row["cells"] += 1
        row["area"] += area(master)
        row["padding"] += padding(master)
        if HOLD.match(master) or name.startswith("hold"):
            row["hold"] += 1
            row["hold_area"] += area(master)
        if name not in named:
            row["by_nets"] += 1
            row["by_nets_area"] += area(master)
        if name in split:
            row["split"] += 1
            row["split_area"] += area(master)
    grand = sum(row["area"] + row["padding"] for row in totals.values())
    if not grand:
        fail(f"{def_path}: no standard cells")

    print(f"layout {def_path}")
    print(f"logic cells {len(cells)}, of which {len(named)} named by unit")
    print("Cell area includes the hold cells, and the total adds the padding.\n")
    print(f"{'column':14s} {'cells':>7s} {'cell um2':>10s} {'padding um2':>12s} {'hold':>6s} "
          f"{'hold um2':>9s} {'total um2':>10s} {'share':>7s}")
    for column in COLUMNS:
        row = totals[column]
        total = row["area"] + row["padding"]
        print(f"{column:14s} {row['cells']:7d} {row['area']:10.1f} {row['padding']:12.1f} {row['hold']:6d} "
              f"{row['hold_area']:9.1f} {total:10.1f} {100 * total / grand:6.1f}%")
    print(f"{'all':14s} {sum(row['cells'] for row in totals.values()):7d} "
          f"{sum(row['area'] for row in totals.values()):10.1f} {sum(row['padding'] for row in totals.values()):12.1f} "
          f"{sum(row['hold'] for row in totals.values()):6d} {sum(row['hold_area'] for row in totals.values()):9.1f} "
          f"{grand:10.1f} {100.0:6.1f}%\n")

    print("Cells placed in a column by their nets, and those of them whose nets were split between columns:\n")
    print(f"{'column':14s} {'by nets':>8s} {'um2':>9s} {'split':>6s} {'um2':>8s}")
    for column in COLUMNS:
        row = totals[column]
        print(f"{column:14s} {row['by_nets']:8d} {row['by_nets_area']:9.1f} {row['split']:6d} {row['split_area']:8.1f}")
    print()

    print("IPF_COLUMN_AREAS = " + " ".join(
        f"{column} {totals[column]['area'] + totals[column]['padding']:.1f}" for column in COLUMNS) + "\n")

    # Clock tree
    clock_area = sum(area(components[name]) for name in clock_cells)
    print(f"clock tree cells left out {len(clock_cells)}, {clock_area:.1f} um2")
    print(f"macros and physical cells {macros} macros, {physical} filler, decap and tap cells")
    if loose:
        print(f"ports without a column    {' '.join(loose)}")
    for unit, count in sorted(outside.items()):
        print(f"unit not in the table     {unit}: {count} named cells, placed by their nets")
    lost = sum(area(cells[name]) for name in unassigned)
    print(f"unassigned cells          {len(unassigned)}, {lost:.1f} um2 ({100 * lost / (grand + lost):.2f}%)")
    kinds = collections.Counter()
    kind_area = collections.Counter()
    for name in unassigned:
        kind = re.sub(r"\d+$", "", name) if "." not in name else name.split(".")[0]
        kinds[kind] += 1
        kind_area[kind] += area(cells[name])
    for kind, count in kinds.most_common():
        print(f"  {kind:31s} {count:5d} {kind_area[kind]:7.1f} um2")
    if 100 * lost / (grand + lost) > SHARE_MAX:
        fail(f"unassigned cells hold more than {SHARE_MAX}% of the area")


if __name__ == "__main__":
    main()
