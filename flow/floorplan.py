#!/usr/bin/env python3
# =============================================================================
# floorplan.py : outline, macro columns and pin order of a level
# =============================================================================

"""Derive the outline from the netlist and write the floorplan commands.

Usage: floorplan.py NETLIST OUT_DIR

The settings are read from flow/config.mk and, for a derivative level that
IPF_LEVEL names, from its own file, the cell and macro sizes from the kit's
LEF files and the pin tracks from the platform's track script. OUT_DIR
receives floorplan.tcl (macro and pin placement) and floorplan.mk (die and
core areas for the flow).
"""

import fnmatch
import os
import re
import sys
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent
PLATFORM_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"

# =============================================================================
# Design rules of the plan (Capoeira-IPF specification, section 7)
# =============================================================================

ASPECT      = 1.5       # core height over width
HALO        = 2000      # nm, keep-out on every macro side
MIN_CHANNEL = 8000      # nm, between macros that are not paired back to back

# The line channel lies between two macro columns. With the SRAM halo and
# one M5 strap pitch and a pair's width (5.376 and 0.728 um, pdn.tcl) it
# always holds a whole VDD and VSS pair that can reach M8. Narrower, the grid
# generator adds a strap of its own in the channel, off the positions that
# keep the chip's mesh tracks free.
LINE_CHANNEL_FLOOR = HALO + 5376 + 728   # nm

# Centre of the lowest M4 pin above the origin of both SRAM macros (kit LEFs,
# rd_out[0] from 0.048 to 0.072 um). The detailed router finds no access
# to a pin off its track.
MACRO_PIN_CENTER = 60   # nm

# Planned widths of the standard-cell columns, west to east, in um. The
# macro columns take their LEF widths and these share the rest of the core.
# A level that sets IPF_COLUMN_AREAS shares it by those areas instead.
CELL_COLUMNS = {
    "core_bands":    55.0,
    "line_channel":  10.0,
    "write_channel": 12.0,
    "bus_column":    12.0,
    "cache_strip":   12.0,
}

MACROS = {
    "write_buffer": ["*u_write_buffer_ram0*", "*u_write_buffer_ram1*"],
    "line_cache":   ["*u_line_cache_ram0*", "*u_line_cache_ram1*"],
    "index":        [f"*u_index_bank{bank}*" for bank in range(8)],
}

# Flops that keep their plain master: no scan flop has an asynchronous
# reset, and these must stay out of every chain.
SCAN_TWINS = [
    (re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$"), r"SDFHx\1_\2"),
    (re.compile(r"^DFFLQNx(\d)_(ASAP7_75t_\w+)$"), r"SDFLx\1_\2"),
]


# =============================================================================
# Inputs
# =============================================================================

def read_settings(path):
    """Return the `export NAME = value` settings of a make file."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def level_settings():
    """Return the settings of the level that IPF_LEVEL names.

    Level ipf takes flow/config.mk alone. A derivative level's own file,
    flow/config_LEVEL.mk, overrides it, as the flow's make reads them.
    """
    settings = read_settings(FLOW_DIR / "config.mk")
    level = os.environ.get("IPF_LEVEL", "ipf") or "ipf"
    settings["IPF_LEVEL"] = level
    if level != "ipf":
        path = FLOW_DIR / f"config_{level}.mk"
        if not path.exists():
            sys.exit(f"floorplan: level {level} has no settings file {path.name}")
        settings.update(read_settings(path))
    return settings


def read_lef(paths):
    """Return the sizes in nm and classes of every LEF macro and site."""
    masters = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2))
            sites[match.group(1)] = (um_to_nm(size.group(1)), um_to_nm(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            masters[match.group(1)] = {
                "width":  um_to_nm(size.group(1)),
                "height": um_to_nm(size.group(2)),
                "class":  kind.group(1).strip() if kind else "CORE",
            }
    return masters, sites


def read_netlist(path, top):
    """Return the top module's ports (name, direction, bits) and instances."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{top}\b", text, re.M)
    if not start:
        sys.exit(f"floorplan: module {top} not found in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        high, low = (int(match.group(3)), int(match.group(4))) if match.group(2) else (None, None)
        for name in match.group(5).split(","):
            name = name.strip()
            if high is None:
                ports.append((name, match.group(1), [name]))
            else:
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                ports.append((name, match.group(1), bits))
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances.append((match.group(1), match.group(2).lstrip("\\")))
    return ports, instances


def read_tracks(path):
    """Return the track offset and pitch in nm, per layer and direction."""
    tracks = {}
    pattern = r"make_tracks\s+(\w+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)"
    for match in re.finditer(pattern, Path(path).read_text()):
        layer = match.group(1)
        if layer in tracks:
            continue
        tracks[layer] = {
            "x": (um_to_nm(match.group(2)), um_to_nm(match.group(3))),
            "y": (um_to_nm(match.group(4)), um_to_nm(match.group(5))),
        }
    return tracks


def um_to_nm(value):
    return int(round(float(value) * 1000))


def nm_to_um(value):
    return f"{value / 1000:.3f}"


# =============================================================================
# Cell area with scan flops
# =============================================================================

def scan_master(master, name, keep_plain):
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in keep_plain):
        return master
    for pattern, twin in SCAN_TWINS:
        if pattern.match(master):
            return pattern.sub(twin, master)
    return master


def cell_area(instances, masters, keep_plain):
    area = 0
    macro_area = 0
    scan_flops = 0
    for master, name in instances:
        target = scan_master(master, name, keep_plain)
        if target not in masters:
            sys.exit(f"floorplan: no LEF for {target} ({name})")
        size = masters[target]
        if size["class"].startswith("BLOCK"):
            macro_area += size["width"] * size["height"]
        else:
            area += size["width"] * size["height"]
            scan_flops += target != master
    return area, macro_area, scan_flops


# =============================================================================
# Outline
# =============================================================================

def outline(cell_nm2, macro_nm2, utilization, site, tap, tap_distance, frozen_rows=None):
    """Return rows and sites of the smallest 1.5:1 core at the utilization.

    The row count is a multiple of three, so that 10/3 of it in sites gives
    a height of exactly 1.5 times the width. A frozen row count gives that
    core whatever the netlist, with its utilization.
    """
    site_width, row_height = site
    best = None
    for rows in ([frozen_rows] if frozen_rows else range(30, 3000, 3)):
        sites = rows * 10 // 3
        width = sites * site_width
        height = rows * row_height
        taps = rows * (2 + width // tap_distance)
        used = cell_nm2 + macro_nm2 + taps * tap
        ratio = used / (width * height)
        if best is None or abs(ratio - utilization) < abs(best[2] - utilization):
            best = (rows, sites, ratio, taps)
        if ratio < utilization:
            break
    return best


def on_pin_track(y, core_y, row_height, track, direction=0):
    """Snap a macro's lower edge to a row whose M4 pins land on tracks.

    The macro pin centres sit MACRO_PIN_CENTER above the macro origin and then
    at multiples of the M4 pitch, so the origin plus that centre must lie on a
    track as well as the origin on a row. A direction of -1 or 1 takes the
    nearest such row at or below, or at or above, y.
    """
    offset, pitch = track
    row = round((y - core_y) / row_height)
    for step in range(0, 200):
        for candidate in (row + step, row - step):
            origin = core_y + candidate * row_height
            if (origin + MACRO_PIN_CENTER - offset) % pitch or (origin - y) * direction < 0:
                continue
            return origin
    sys.exit("floorplan: no row puts the macro pins on track")


def area_widths(text, span, bus_floor):
    """Share the span of the standard-cell columns by their cells' area.

    The SRAM column's halos lie in the line and write channels, so the shares
    are of the span beside them and each of those channels gets its halo
    back. The bus column keeps its pin floor and the line channel its strap
    floor, and the other columns share the rest.
    """
    words = text.split()
    areas = {name: float(area) for name, area in zip(words[0::2], words[1::2])}
    if sorted(areas) != sorted(CELL_COLUMNS):
        sys.exit(f"floorplan: IPF_COLUMN_AREAS must name {' '.join(CELL_COLUMNS)}")
    halos = {"line_channel": HALO, "write_channel": HALO}
    floors = {"bus_column": bus_floor, "line_channel": LINE_CHANNEL_FLOOR - HALO}
    fixed = {}
    while True:
        free = span - sum(halos.values()) - sum(fixed.values())
        rest = {name: area for name, area in areas.items() if name not in fixed}
        widths = {name: area * free / sum(rest.values()) for name, area in rest.items()}
        short = {name: floors[name] for name, width in widths.items() if width < floors.get(name, 0)}
        if not short:
            break
        fixed.update(short)
    widths.update(fixed)
    return {name: width + halos.get(name, 0) for name, width in widths.items()}


# =============================================================================
# Macro placement
# =============================================================================

def find_macro(instances, pattern):
    found = [name for _, name in instances if fnmatch.fnmatchcase(name, pattern)]
    if len(found) != 1:
        sys.exit(f"floorplan: {pattern} matches {len(found)} instances")
    return found[0]


def place_macros(instances, masters, core, columns, m4_track):
    """Return [name, master, x, y, orientation, pin side] in die nm."""
    core_x, core_y, core_width, core_height, row_height = core
    master_of = {name: master for master, name in instances}
    placed = []

    # Index banks: a back-to-back pair in the middle of each core band, core 0
    # at the north. Bank 2c faces east, towards the line cache address pins it
    # drives in the lookup cycle, and bank 2c+1 faces west.
    for core_number in range(4):
        band_top = core_y + core_height - core_number * core_height // 4
        east = find_macro(instances, MACROS["index"][2 * core_number])
        west = find_macro(instances, MACROS["index"][2 * core_number + 1])
        bank = masters[master_of[east]]
        y = on_pin_track(band_top - core_height // 8 - bank["height"] // 2, core_y, row_height, m4_track)
        x = columns["index"][0] + HALO
        placed.append([west, master_of[west], x, y, "R0", "W"])
        placed.append([east, master_of[east], x + bank["width"], y, "MY", "E"])

    # SRAM column: write buffer at both ends with pins east, line cache pair in
    # the middle with pins west, and equal channels between the four.
    column_x = columns["sram"][0]
    names = [
        (find_macro(instances, MACROS["write_buffer"][0]), "MY", "E"),
        (find_macro(instances, MACROS["line_cache"][0]), "R0", "W"),
        (find_macro(instances, MACROS["line_cache"][1]), "R0", "W"),
        (find_macro(instances, MACROS["write_buffer"][1]), "MY", "E"),
    ]
    height = masters[master_of[names[0][0]]]["height"]
    channel = (core_height - 4 * height) / 3
    for slot, (name, orientation, side) in enumerate(names):
        target = core_y + core_height - height - slot * (height + channel)
        direction = {0: -1, 3: 1}.get(slot, 0)
        y = on_pin_track(target, core_y, row_height, m4_track, direction)
        placed.append([name, master_of[name], column_x, y, orientation, side])
    return placed


def check_channels(placed, masters):
    """Every pair of macros is at least MIN_CHANNEL apart, or paired back to back."""
    problems = []
    for first in range(len(placed)):
        for second in range(first + 1, len(placed)):
            a, b = placed[first], placed[second]
            ax0, ay0 = a[2], a[3]
            ax1, ay1 = ax0 + masters[a[1]]["width"], ay0 + masters[a[1]]["height"]
            bx0, by0 = b[2], b[3]
            bx1, by1 = bx0 + masters[b[1]]["width"], by0 + masters[b[1]]["height"]
            gap_x = max(bx0 - ax1, ax0 - bx1)
            gap_y = max(by0 - ay1, ay0 - by1)
            gap = max(gap_x, gap_y)
            back_to_back = gap_x == 0 and gap_y < 0 and {a[5], b[5]} == {"W", "E"} and (
                (a[5] == "W" and ax1 == bx0) or (b[5] == "W" and bx1 == ax0))
            if gap < MIN_CHANNEL and not back_to_back:
                problems.append(f"{a[0]} and {b[0]} are {nm_to_um(gap)} um apart")
    return problems


# =============================================================================
# Pins
# =============================================================================

def spread(count, low, high, offset, pitch):
    """Return count track positions spread evenly between low and high."""
    first = -(-(low - offset) // pitch)
    last = (high - offset) // pitch
    tracks = last - first + 1
    if count > tracks:
        sys.exit(f"floorplan: {count} pins do not fit {tracks} tracks")
    if count == 1:
        return [offset + (first + tracks // 2) * pitch]
    return [offset + (first + round(index * (tracks - 1) / (count - 1))) * pitch for index in range(count)]


def bit_number(bit):
    return int(bit.split("[")[1][:-1]) if "[" in bit else 0


def pin_groups(ports):
    """Sort the port bits into edge groups by interface."""
    by_name = {name: bits for name, _, bits in ports}
    groups = {"west_core": {core: [] for core in range(4)}, "west_clock": [], "east": [],
              "north": [], "south_bus": [], "south": []}
    taken = set()

    def take(names):
        bits = []
        for name in names:
            if name in by_name and name not in taken:
                bits += by_name[name]
                taken.add(name)
        return bits

    for core in range(4):
        groups["west_core"][core] = take([name for name, _, _ in ports if name.startswith(f"core{core}_")])
    groups["west_clock"] = take(["clk_phase", "clk", "rst_n"])

    # Cache port, north to south: link and request lines, the write data half
    # of the north write buffer macro, the read return towards the line cache
    # in the middle, then the half of the south macro.
    # Buses run from bit 0 at the north, as the macros hold the low half of a
    # line in the north macro of each pair.
    by_name = {name: sorted(bits, key=bit_number) if name.startswith("cache_") else bits
               for name, bits in by_name.items()}
    east = take(["cache_link_up", "cache_peer_up", "cache_req_valid", "cache_req_credit", "cache_req"])
    wdata = by_name.get("cache_wdata", [])
    taken.add("cache_wdata")
    half = len(wdata) // 2
    east += [bit for bit in wdata if bit_number(bit) < half]
    east += take(["cache_rsp_valid", "cache_rsp_tag", "cache_rsp_data"])
    east += [bit for bit in wdata if bit_number(bit) >= half]
    east += take([name for name, _, _ in ports if name.startswith("cache_")])
    groups["east"] = east

    groups["north"] = take(["bus_in"])
    groups["south_bus"] = take(["bus_out"])
    groups["south"] = take(["rst_axi_n"] + [name for name, _, _ in ports if name.startswith(("axi_", "scan_"))])

    left = [name for name, _, _ in ports if name not in taken]
    if left:
        sys.exit(f"floorplan: no edge for ports {', '.join(left)}")
    return groups


def place_pins(ports, die, core, columns, tracks):
    """Return (bit, layer, x, y) for every port bit, in die nm."""
    die_width, die_height = die
    core_x, core_y, core_width, core_height, _ = core
    groups = pin_groups(ports)
    pins = []
    m4_offset, m4_pitch = tracks["M4"]["y"]

    # West: clock, phase and reset at the middle, core c in band c.
    middle = core_y + core_height // 2
    clock_rows = spread(len(groups["west_clock"]), middle - 400, middle + 400, m4_offset, m4_pitch)
    for bit, y in zip(groups["west_clock"], reversed(clock_rows)):
        pins.append((bit, "M4", 0, y))
    for core_number, bits in groups["west_core"].items():
        top = core_y + core_height - core_number * core_height // 4 - 1000
        bottom = top - core_height // 4 + 2000
        if core_number == 1:
            bottom = max(bottom, middle + 1500)
        if core_number == 2:
            top = min(top, middle - 1500)
        for bit, y in zip(bits, reversed(spread(len(bits), bottom, top, m4_offset, m4_pitch))):
            pins.append((bit, "M4", 0, y))

    # East: the cache port over the whole core height.
    rows = spread(len(groups["east"]), core_y + 1000, core_y + core_height - 1000, m4_offset, m4_pitch)
    for bit, y in zip(groups["east"], reversed(rows)):
        pins.append((bit, "M4", die_width, y))

    # North and south: the response bus in the bus column, bit i of bus_in
    # above bit i of bus_out, on the M3 and M5 tracks of the column.
    low, high = columns["bus"][0] + 500, columns["bus"][1] - 500
    slots = []
    for layer in ("M3", "M5"):
        offset, pitch = tracks[layer]["x"]
        first = -(-(low - offset) // pitch)
        slots += [(offset + track * pitch, layer) for track in range(first, (high - offset) // pitch + 1)]
    slots.sort()
    count = len(groups["north"])
    if count > len(slots) // 2:
        sys.exit(f"floorplan: {count} bus bits need a wider bus column")
    chosen = [slots[round(index * (len(slots) - 1) / (count - 1))] for index in range(count)] if count > 1 else slots[:count]
    for bit_in, bit_out, (x, layer) in zip(groups["north"], groups["south_bus"], chosen):
        pins.append((bit_in, layer, x, die_height))
        pins.append((bit_out, layer, x, 0))

    # South: AXI, reset of the AXI domain and test ports under the core bands.
    offset, pitch = tracks["M5"]["x"]
    xs = spread(len(groups["south"]), core_x + 1000, columns["sram"][0] - 1000, offset, pitch)
    for bit, x in zip(groups["south"], xs):
        pins.append((bit, "M5", x, 0))
    return pins


# =============================================================================
# Output
# =============================================================================

def tcl_name(name):
    return "{" + name + "}"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    netlist, out_dir = Path(sys.argv[1]), Path(sys.argv[2])
    settings = level_settings()
    utilization = float(settings["IPF_UTILIZATION"])
    tap_distance = um_to_nm(settings["IPF_TAP_DISTANCE"])
    keep_plain = settings["SCAN_KEEP_PLAIN"].split()

    lefs = [PLATFORM_DIR / "lef/asap7_tech_1x_201209.lef"]
    lefs += sorted((PLATFORM_DIR / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [PLATFORM_DIR / "lef/fakeram7_64x256.lef", PLATFORM_DIR / "lef/fakeram7_256x34.lef"]
    masters, sites = read_lef(lefs)
    site = sites[settings.get("PLACE_SITE", "asap7sc7p5t")]
    tracks = read_tracks(PLATFORM_DIR / "openRoad/make_tracks.tcl")
    ports, instances = read_netlist(netlist, settings.get("DESIGN_NAME", "ipf"))

    # Outline
    tap = masters["TAPCELL_ASAP7_75t_L"]
    area, macro_area, scan_flops = cell_area(instances, masters, keep_plain)
    frozen_rows = int(settings["IPF_CORE_ROWS"]) if settings.get("IPF_CORE_ROWS") else None
    rows, sites_per_row, ratio, taps = outline(area, macro_area, utilization, site,
                                               tap["width"] * tap["height"], tap_distance, frozen_rows)
    core_width, core_height = sites_per_row * site[0], rows * site[1]
    margin_x, margin_y = 20 * site[0], 6 * site[1]
    die = (core_width + 2 * margin_x, core_height + 2 * margin_y)
    core_x, core_y = margin_x, margin_y

    # Columns, west to east
    index_master = masters["fakeram7_256x34"]
    sram_master = masters["fakeram7_64x256"]
    index_width = 2 * index_master["width"] + 2 * HALO
    sram_width = sram_master["width"]
    # The bus column must also carry its bus bits at the north and south
    # edges, every other M3 and M5 track, so its width follows the bus.
    bus_bits = max((len(bits) for name, _, bits in ports if name == "bus_in"), default=0)
    per_nm = sum(1 / (2 * tracks[layer]["x"][1]) for layer in ("M3", "M5"))
    bus_width = bus_bits / per_nm + 2 * 500 + 4 * tracks["M5"]["x"][1]
    if settings.get("IPF_COLUMN_AREAS"):
        widths = area_widths(settings["IPF_COLUMN_AREAS"], core_width - index_width - sram_width, bus_width)
    else:
        share = (core_width - index_width - sram_width) / sum(CELL_COLUMNS.values())
        widths = {name: planned * share for name, planned in CELL_COLUMNS.items()}
        if bus_width > widths["bus_column"]:
            rest = core_width - index_width - sram_width - bus_width
            others = sum(planned for name, planned in CELL_COLUMNS.items() if name != "bus_column")
            widths = {name: planned * rest / others for name, planned in CELL_COLUMNS.items()}
            widths["bus_column"] = bus_width
    columns = {}
    x = core_x
    for name, width in (("bands", widths["core_bands"]), ("index", index_width),
                        ("line", widths["line_channel"]), ("sram", sram_width),
                        ("write", widths["write_channel"]), ("bus", widths["bus_column"]),
                        ("cache", widths["cache_strip"])):
        start = core_x + -(-(x - core_x) // site[0]) * site[0] if name in ("index", "sram") else x
        columns[name] = [int(start), int(start + width)]
        x = start + width
    columns["cache"][1] = core_x + core_width

    core = (core_x, core_y, core_width, core_height, site[1])
    placed = place_macros(instances, masters, core, columns, tracks["M4"]["y"])
    problems = check_channels(placed, masters)
    if problems:
        sys.exit("floorplan: " + "; ".join(problems))
    pins = place_pins(ports, die, core, columns, tracks)

    # Files for the flow
    out_dir.mkdir(parents=True, exist_ok=True)
    die_area = f"0 0 {nm_to_um(die[0])} {nm_to_um(die[1])}"
    core_area = f"{nm_to_um(core_x)} {nm_to_um(core_y)} {nm_to_um(core_x + core_width)} {nm_to_um(core_y + core_height)}"
    (out_dir / "floorplan.mk").write_text(
        "# " + "=" * 77 + "\n# floorplan.mk : die and core areas derived from the netlist\n# " + "=" * 77 + "\n\n"
        f"export DIE_AREA  = {die_area}\nexport CORE_AREA = {core_area}\n")
    lines = ["# " + "=" * 77, "# floorplan.tcl : macro and pin placement derived from the netlist",
             "# " + "=" * 77, "", "# Macros"]
    for name, master, mx, my, orientation, _ in placed:
        lines.append(f"place_macro -macro_name {tcl_name(name)} -location {{{nm_to_um(mx)} {nm_to_um(my)}}} "
                     f"-orientation {orientation} -exact")
        lines.append(f"[[ord::get_db_block] findInst {tcl_name(name)}] setPlacementStatus FIRM")
    lines += ["", "# Pins"]
    sizes = {"M3": "0.018 0.240", "M4": "0.240 0.024", "M5": "0.024 0.240"}
    for bit, layer, px, py in pins:
        lines.append(f"place_pin -pin_name {tcl_name(bit)} -layer {layer} -location {{{nm_to_um(px)} {nm_to_um(py)}}} "
                     f"-pin_size {{{sizes[layer]}}} -force_to_die_boundary")
    (out_dir / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    # Report
    print(f"level            {settings['IPF_LEVEL']}")
    print(f"netlist          {netlist}")
    print(f"cells            {len(instances)} instances, {scan_flops} flops to scan flops")
    print(f"cell area        {area / 1e6:10.1f} um2 with scan flops")
    print(f"macro area       {macro_area / 1e6:10.1f} um2")
    print(f"tap estimate     {taps} taps")
    print(f"core             {nm_to_um(core_width)} x {nm_to_um(core_height)} um, {rows} rows, "
          f"utilization {100 * ratio:.1f} %")
    print(f"die              {nm_to_um(die[0])} x {nm_to_um(die[1])} um")
    for name, (start, end) in columns.items():
        print(f"column {name:9s} {nm_to_um(start - core_x):>8s} to {nm_to_um(end - core_x):>8s} um, "
              f"{nm_to_um(end - start)} um")
    for name, master, mx, my, orientation, _ in placed:
        print(f"macro  {name:48s} {orientation:3s} at {nm_to_um(mx)} {nm_to_um(my)}")
    print(f"pins             {len(pins)}")


if __name__ == "__main__":
    main()
