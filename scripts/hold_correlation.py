#!/usr/bin/env python3
# =============================================================================
# hold_correlation.py : parasitic and hold slack correlation tables
# =============================================================================

import argparse
import gzip
import math
import re
import statistics
from collections import Counter
from pathlib import Path

LAYERS = [f"M{index}" for index in range(1, 8)]
CUTS = [f"V{index}" for index in range(1, 7)]
CLASSES = ["scan", "sram", "output", "data"]
CLASS_NAMES = {"scan": "scan inputs", "sram": "SRAM inputs", "output": "output ports",
               "data": "other data", "mixed": "mixed"}
VIEWS = ["placement", "global_routing", "flow", "signoff"]
VIEW_NAMES = {"placement": "placement est.", "global_routing": "global-route est.",
              "flow": "flow SPEF", "signoff": "sign-off SPEF"}
HOLD = re.compile(r"hold\d+$")
STAGES = ["3_6_place_repair_timing", "4_cts", "5_1_grt", "6_final"]


def plain(name):
    return name.replace("\\", "")


def rows(header, table, widths=None):
    widths = widths or [max(len(str(row[i])) for row in [header] + table) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in table:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def cut_of(via):
    match = re.match(r"(?i)via(\d)", via)
    return int(match.group(1)) if match else None


def route_lengths(tokens, unit):
    """Wire length per layer (um) and via count per cut layer of one net."""
    lengths = Counter()
    vias = Counter()
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if token == "(":
            end = tokens.index(")", index)
            fields = tokens[index + 1:end]
            x = last[0] if fields[0] == "*" else int(fields[0])
            y = last[1] if fields[1] == "*" else int(fields[1])
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / unit
            last = (x, y)
            index = end + 1
            continue
        if token == "RECT":
            index = tokens.index(")", index) + 1
            continue
        if token == "VIRTUAL":
            end = tokens.index(")", index)
            fields = tokens[index + 2:end]
            last = (last[0] if fields[0] == "*" else int(fields[0]),
                    last[1] if fields[1] == "*" else int(fields[1]))
            index = end + 1
            continue
        if token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        if token == "+":
            break
        cut = cut_of(token)
        if cut is not None and layer is not None:
            vias[f"V{cut}"] += 1
            layer = f"M{cut + 1}" if layer == f"M{cut}" else f"M{cut}"
        index += 1
    return lengths, vias


def read_def(path, with_nets=True):
    """Components, and per net its pins, use, rule and routed lengths."""
    masters = {}
    nets = {}
    unit = 1000
    section = None
    statement = []
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                unit = int(text.split()[3])
                continue
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS ") and with_nets:
                section = "nets"
                continue
            if text.startswith("END COMPONENTS"):
                section = None
                if not with_nets:
                    break
                continue
            if text.startswith("END NETS"):
                break
            if section is None:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            if section == "components":
                fields = joined.split()
                masters[plain(fields[1])] = fields[2]
                continue
            head, _, rest = joined.partition(" + ")
            fields = head.split()
            name = plain(fields[1])
            pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            tokens = ("+ " + rest).replace("(", " ( ").replace(")", " ) ").split()
            use = "SIGNAL"
            rule = None
            lengths, vias = Counter(), Counter()
            for position, token in enumerate(tokens):
                if token == "USE":
                    use = tokens[position + 1]
                elif token == "NONDEFAULTRULE":
                    rule = tokens[position + 1]
                elif token == "ROUTED" and tokens[position - 1] == "+":
                    lengths, vias = route_lengths(tokens[position:], unit)
            nets[name] = {"pins": pins, "use": use, "rule": rule, "lengths": lengths, "vias": vias}
    return masters, nets


# -----------------------------------------------------------------------------
# SPEF
# -----------------------------------------------------------------------------

def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    names = {}
    totals = {}
    c_scale, r_scale = 1000.0, 1.0
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = plain(names.get(fields[1], fields[1]))
                totals[net] = [float(fields[2]) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and line[:2].startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif section == "map" and line.startswith("*"):
                section = None
            elif section == "res" and line[:1].isdigit():
                totals[net][1] += float(line.split()[3]) * r_scale
    return totals


def read_layer_rc(path):
    """Values of set_layer_rc and set_wire_rc in ohm/um, fF/um and ohm."""
    layers = {}
    wires = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = {}
            flags = []
            index = 1
            while index < len(fields):
                if index + 1 < len(fields) and not fields[index + 1].startswith("-"):
                    options[fields[index]] = fields[index + 1]
                    index += 2
                else:
                    flags.append(fields[index].lstrip("-"))
                    index += 1
            values = {key: float(options[f"-{key}"]) for key in ("resistance", "capacitance")
                      if f"-{key}" in options}
            if "resistance" in values:
                values["resistance"] *= 1000.0
            if fields[0] == "set_layer_rc":
                layers.setdefault(options.get("-layer") or options.get("-via"), {}).update(values)
            else:
                wires[flags[0] if flags else "signal"] = values
    return layers, wires


# -----------------------------------------------------------------------------
# Least squares
# -----------------------------------------------------------------------------

def solve(matrix, vector):
    size = len(vector)
    rows_ = [matrix[i][:] + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows_[row][column]))
        rows_[column], rows_[pivot] = rows_[pivot], rows_[column]
        for row in range(size):
            if row != column and rows_[column][column] != 0:
                factor = rows_[row][column] / rows_[column][column]
                rows_[row] = [a - factor * b for a, b in zip(rows_[row], rows_[column])]
    return [rows_[i][size] / rows_[i][i] for i in range(size)]


def fit(samples, columns):
    """Ordinary least squares without intercept; returns coefficients and fit figures."""
    used = [c for c in columns if any(sample[0].get(c, 0) for sample in samples)]
    size = len(used)
    gram = [[0.0] * size for _ in range(size)]
    moment = [0.0] * size
    for features, value in samples:
        row = [features.get(c, 0.0) for c in used]
        for i in range(size):
            if row[i]:
                moment[i] += row[i] * value
                for j in range(size):
                    gram[i][j] += row[i] * row[j]
    solution = dict(zip(used, solve(gram, moment)))
    values = [value for _, value in samples]
    mean = statistics.fmean(values)
    residual = 0.0
    relative = []
    predicted_total = 0.0
    for features, value in samples:
        estimate = sum(solution[c] * features.get(c, 0.0) for c in used)
        predicted_total += estimate
        residual += (value - estimate) ** 2
        if value > 0:
            relative.append(abs(estimate - value) / value)
    total = sum((value - mean) ** 2 for value in values)
    quality = {"r2": 1 - residual / total, "median": statistics.median(relative),
               "p90": percentile(relative, 90), "ratio": predicted_total / sum(values)}
    return solution, quality


def percentile(values, share):
    ordered = sorted(values)
    position = (len(ordered) - 1) * share / 100.0
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


# -----------------------------------------------------------------------------
# Per-layer R and C
# -----------------------------------------------------------------------------

def command_layers(options):
    _, nets = read_def(options.layout)
    layers, wires = read_layer_rc(options.layer_rc)
    extractions = {label: read_spef(path) for label, path in
                   (entry.split("=", 1) for entry in options.spef)}

    signal = {name: net for name, net in nets.items()
              if net["use"] == "SIGNAL" and net["rule"] is None and net["lengths"]}
    clock = {name: net for name, net in nets.items() if net["use"] == "CLOCK" and net["lengths"]}
    columns = LAYERS + CUTS
    routed = Counter()
    via_count = Counter()
    for net in signal.values():
        routed.update(net["lengths"])
        via_count.update(net["vias"])
    print(f"layout {options.layout}: {len(nets)} nets, {len(signal)} routed signal nets "
          f"without rule, {len(clock)} routed clock nets")

    fits = {}
    for label, totals in extractions.items():
        samples_c, samples_r = [], []
        for name, net in signal.items():
            if name not in totals:
                continue
            features = dict(net["lengths"])
            features.update(net["vias"])
            samples_r.append((features, totals[name][1]))
            samples_c.append((features, totals[name][0]))
        fits[label] = (fit(samples_c, columns), fit(samples_r, columns), len(samples_c))

    print()
    print("Per-layer values: wires in ohm/um and fF/um (routed in um), vias in ohm and fF each.")
    header = ["Layer", "routed", "assumed R", "assumed C"]
    for label in extractions:
        header += [f"{label} R", f"{label} C"]
    table = []
    for column in columns:
        count = routed[column] if column.startswith("M") else via_count[column]
        assumed = layers.get(column, {})
        row = [column, f"{count:,.0f}",
               f"{assumed['resistance']:.1f}" if "resistance" in assumed else "-",
               f"{assumed['capacitance']:.3f}" if column.startswith("M") and "capacitance" in assumed else "-"]
        for label in extractions:
            (c_fit, _), (r_fit, _), _ = fits[label]
            r_value = r_fit.get(column)
            c_value = c_fit.get(column)
            row += ["-" if r_value is None else f"{r_value:.1f}", "-" if c_value is None else f"{c_value:.3f}"]
        table.append(row)
    print(rows(header, table))
    for name, values in wires.items():
        print(f"set_wire_rc {name}: {values.get('resistance', 0):.1f} ohm/um, {values.get('capacitance', 0):.3f} fF/um")

    print()
    print("Fit quality (ordinary least squares over nets, no intercept); fit total over actual total.")
    table = []
    for label in extractions:
        (c_fit, c_quality), (r_fit, r_quality), count = fits[label]
        table.append([label, count, f"{c_quality['r2']:.3f}", f"{c_quality['median'] * 100:.1f}",
                      f"{c_quality['p90'] * 100:.1f}", f"{r_quality['r2']:.3f}",
                      f"{r_quality['median'] * 100:.1f}", f"{r_quality['p90'] * 100:.1f}",
                      f"{c_quality['ratio']:.3f}", f"{r_quality['ratio']:.3f}"])
    print(rows(["Extraction", "nets", "C R2", "C med %", "C p90 %", "R R2", "R med %", "R p90 %",
                "C total", "R total"], table))

    print()
    print("Totals over the same nets (C in pF, R in kohm, summed over all resistors).")
    table = []
    for group, members in (("signal", signal), ("clock", clock)):
        for label, path in [("estimate, placement", options.placement),
                            ("estimate, global routes", options.global_routing)] + \
                           [(label, None) for label in extractions]:
            totals = read_spef(path) if path else extractions[label]
            names = [name for name in members if name in totals]
            capacitance = sum(totals[name][0] for name in names) / 1000.0
            resistance = sum(totals[name][1] for name in names) / 1000.0
            table.append([group, label, len(names), f"{capacitance:,.1f}", f"{resistance:,.1f}"])
    print(rows(["Nets", "Parasitics", "count", "C pF", "R kohm"], table))
    print(f"routed signal wire {sum(routed.values()):,.0f} um, vias {sum(via_count.values()):,}")


# -----------------------------------------------------------------------------
# Slack by class
# -----------------------------------------------------------------------------

def read_endpoints(path):
    table = {}
    with open(path) as stream:
        for line in stream:
            name, kind, slack = line.rstrip("\n").split("\t")
            table[name] = (kind, float(slack))
    return table


def command_slack(options):
    folder = Path(options.folder)
    for analysis, title in (("ff_func", "FF hold, mode func"), ("ff_shift", "FF hold, mode shift"),
                            ("ss_func", "SS setup, mode func")):
        print()
        print(f"{title}: worst slack (ps), endpoints under 10 ps / under 20 ps.")
        data = {view: read_endpoints(folder / f"{view}_{analysis}.tsv") for view in VIEWS}
        table = []
        for kind in CLASSES + ["all"]:
            row = [CLASS_NAMES.get(kind, kind)]
            for view in VIEWS:
                slacks = [slack for k, slack in data[view].values() if kind in ("all", k)]
                row.append(f"{min(slacks):+.2f} / {sum(s < 10 for s in slacks)} / {sum(s < 20 for s in slacks)}")
            row.insert(1, sum(1 for k, _ in data["signoff"].values() if kind in ("all", k)))
            table.append(row)
        print(rows(["Class", "ends"] + [VIEW_NAMES[view] for view in VIEWS], table))


def command_errors(options):
    folder = Path(options.folder)
    groups = [("scan", "ff_func"), ("scan", "ff_shift"), ("sram", "ff_func"),
              ("output", "ff_func"), ("data", "ff_func"), ("all", "ff_func")]
    for view in options.views:
        print()
        print(f"Hold slack error at FF, {VIEW_NAMES[view]} less sign-off, over endpoints with "
              f"sign-off slack under {options.limit:g} ps (ps; positive = estimate optimistic).")
        table = []
        for kind, analysis in groups:
            reference = read_endpoints(folder / f"signoff_{analysis}.tsv")
            estimate = read_endpoints(folder / f"{view}_{analysis}.tsv")
            errors = [estimate[name][1] - slack for name, (k, slack) in reference.items()
                      if kind in ("all", k) and slack < options.limit and name in estimate]
            mode = analysis.split("_")[1]
            if not errors:
                table.append([CLASS_NAMES.get(kind, kind), mode, 0] + ["-"] * 7)
                continue
            spread = statistics.stdev(errors) if len(errors) > 1 else 0.0
            table.append([CLASS_NAMES.get(kind, kind), mode, len(errors), f"{statistics.fmean(errors):+.2f}",
                          f"{spread:.2f}", f"{percentile(errors, 5):+.2f}", f"{percentile(errors, 50):+.2f}",
                          f"{percentile(errors, 95):+.2f}", f"{max(errors):+.2f}",
                          sum(e > 0 for e in errors)])
        print(rows(["Class", "mode", "count", "mean", "sd", "p5", "p50", "p95", "worst opt.", "opt."], table))


# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------

def sink_class(inst, pin, masters):
    if inst == "PIN":
        return "output"
    master = masters.get(inst, "")
    if master.startswith("fakeram7_"):
        return "sram"
    if pin == "SI" and master.startswith("SDFH"):
        return "scan"
    return "data"


def command_buffers(options):
    folder = Path(options.results)
    first = {}
    for stage in STAGES:
        if stage == "6_final":
            masters, nets = read_def(folder / f"{stage}.def")
        else:
            masters, _ = read_def(folder / f"{stage}.def", with_nets=False)
        for name in masters:
            if HOLD.match(name) and name not in first:
                first[name] = stage
    buffers = {name for name in masters if HOLD.match(name)}

    driven = {}
    net_of = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            net_of[(inst, pin)] = name
            if inst in buffers and pin == "Y":
                driven[inst] = name

    def ends(buffer, seen):
        found = []
        for inst, pin in nets[driven[buffer]]["pins"]:
            if inst == buffer:
                continue
            if inst in buffers and pin == "A":
                if inst not in seen:
                    seen.add(inst)
                    found += ends(inst, seen)
                continue
            found.append((inst, pin))
        return found

    kinds = {}
    for buffer in sorted(buffers):
        classes = {sink_class(inst, pin, masters) for inst, pin in ends(buffer, {buffer})}
        kinds[buffer] = classes.pop() if len(classes) == 1 else ("mixed" if classes else "none")

    if options.classes:
        with open(options.classes, "w") as stream:
            for name in sorted(buffers):
                stream.write(f"{name}\t{masters[name]}\t{kinds[name]}\n")

    delays = {}
    if options.delays:
        with open(options.delays) as stream:
            for line in stream:
                name, master, rise, fall, *_ = line.rstrip("\n").split("\t")
                delays[name] = (float(rise) + float(fall)) / 2

    cells = Counter(masters[name] for name in buffers)
    print(f"{len(buffers)} hold buffers: " + ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items())))
    print()
    print("Hold buffers by the class of the pins they end at, and by the stage that inserted them.")
    order = ["scan", "sram", "output", "data", "mixed"]
    table = []
    for stage in STAGES[:3] + ["all"]:
        row = Counter(kinds[name] for name in buffers if stage in ("all", first[name]))
        table.append([stage] + [row[kind] for kind in order] + [sum(row.values())])
    print(rows(["Stage"] + [CLASS_NAMES[kind] for kind in order] + ["total"], table))

    scan_mixed = sum(1 for name in buffers if kinds[name] == "mixed" and
                     "scan" in {sink_class(i, p, masters) for i, p in ends(name, {name})})
    non_scan = sum(1 for name in buffers if kinds[name] in ("sram", "output", "data")) + \
        sum(1 for name in buffers if kinds[name] == "mixed") - scan_mixed
    print(f"scan only {sum(1 for n in buffers if kinds[n] == 'scan')}, data and other {non_scan}, "
          f"scan and other {scan_mixed}; SRAM only {sum(1 for n in buffers if kinds[n] == 'sram')} "
          f"of the {non_scan} data and other buffers")

    # Chains of hold buffers ahead of each end pin
    chains = {}
    for buffer in buffers:
        for inst, pin in nets[driven[buffer]]["pins"]:
            if inst == buffer or (inst in buffers and pin == "A"):
                continue
            chain = [buffer]
            while True:
                upstream = nets[net_of[(chain[-1], "A")]]["pins"]
                driver = [i for i, p in upstream if i in buffers and p == "Y"]
                if not driver:
                    break
                chain.append(driver[0])
            chains[(inst, pin)] = chain

    print()
    print("End pins behind hold buffers: chain length and summed cell delay at FF (ps, mean of rise and fall).")
    table = []
    for kind in CLASSES + ["all"]:
        members = [chain for (inst, pin), chain in chains.items()
                   if kind in ("all", sink_class(inst, pin, masters))]
        owned = sum(1 for name in buffers if kinds[name] == kind) if kind != "all" else len(buffers)
        if not members:
            table.append([CLASS_NAMES.get(kind, kind), 0, owned] + ["-"] * 7)
            continue
        lengths = [len(chain) for chain in members]
        total = [sum(delays.get(name, 0.0) for name in chain) for chain in members]
        table.append([CLASS_NAMES.get(kind, kind), len(members), owned, f"{owned / len(members):.2f}",
                      f"{statistics.fmean(lengths):.2f}", max(lengths), f"{statistics.fmean(total):.1f}",
                      f"{percentile(total, 50):.1f}", f"{percentile(total, 95):.1f}", f"{max(total):.1f}"])
    print(rows(["Class", "ends", "buffers", "buf/end", "chain", "max", "delay mean", "p50", "p95", "max"],
               table))
    if delays:
        for cell in sorted(cells):
            values = [delays[name] for name in buffers if masters[name] == cell and name in delays]
            print(f"{cell}: mean cell delay {statistics.fmean(values):.2f} ps over {len(values)}")

    if options.stage_list:
        with open(options.stage_list, "w") as out:
            for name in sorted(buffers):
                if first[name] == options.stage:
                    out.write(name + "\n")


# -----------------------------------------------------------------------------
# Cell table
# -----------------------------------------------------------------------------

def read_cells(path):
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        return {fields[0]: dict(zip(header, fields)) for fields in
                (line.rstrip("\n").split("\t") for line in stream)}


def command_cells(options):
    fast = read_cells(options.fast)
    slow = read_cells(options.slow)
    first = next(iter(fast.values()))
    print(f"FF: slew {float(first['slew_in']):g} ps, load {float(first['load']):.3f} fF; "
          f"SS: slew {float(next(iter(slow.values()))['slew_in']):g} ps, "
          f"load {float(next(iter(slow.values()))['load']):.3f} fF. Delays are the mean of rise and fall.")
    table = []
    for cell, values in fast.items():
        delay_fast = (float(values["rise"]) + float(values["fall"])) / 2
        delay_slow = (float(slow[cell]["rise"]) + float(slow[cell]["fall"])) / 2
        area = float(values["area_lef"])
        table.append([cell, f"{delay_fast:.2f}", f"{delay_slow:.2f}", f"{area:.4f}",
                      f"{delay_fast / area:.0f}", f"{delay_slow / delay_fast:.2f}"])
    print(rows(["Cell", "FF ps", "SS ps", "area um2", "FF ps/um2", "SS ps per FF ps"], table))


# -----------------------------------------------------------------------------
# Repair experiment
# -----------------------------------------------------------------------------

def short(cell):
    return cell.replace("_ASAP7_75t_L", "")


def command_repair(options):
    table = []
    for entry in options.runs:
        label, path = entry.split("=", 1)
        inserted = Counter()
        resized = Counter()
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "inserted":
                    inserted[short(fields[2])] += 1
                else:
                    resized[f"{short(fields[2])} to {short(fields[3])}"] += 1
        table.append([label, sum(inserted.values()),
                      ", ".join(f"{count} {cell}" for cell, count in inserted.most_common()),
                      sum(resized.values()),
                      ", ".join(f"{count} {move}" for move, count in resized.most_common(4))])
    print(rows(["Set", "inserted", "by master", "resized", "most frequent sizing"], table))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    layers = commands.add_parser("layers")
    layers.add_argument("--layout", required=True)
    layers.add_argument("--layer-rc", required=True)
    layers.add_argument("--placement", required=True)
    layers.add_argument("--global-routing", required=True)
    layers.add_argument("--spef", action="append", required=True, help="LABEL=FILE")
    layers.set_defaults(run=command_layers)

    slack = commands.add_parser("slack")
    slack.add_argument("folder")
    slack.set_defaults(run=command_slack)

    errors = commands.add_parser("errors")
    errors.add_argument("folder")
    errors.add_argument("--limit", type=float, default=20.0)
    errors.add_argument("--views", nargs="+", default=["placement", "global_routing", "flow"])
    errors.set_defaults(run=command_errors)

    buffers = commands.add_parser("buffers")
    buffers.add_argument("results")
    buffers.add_argument("--delays")
    buffers.add_argument("--classes", help="file for each hold buffer's master and class")
    buffers.add_argument("--stage-list")
    buffers.add_argument("--stage", default="4_cts")
    buffers.set_defaults(run=command_buffers)

    cells = commands.add_parser("cells")
    cells.add_argument("fast")
    cells.add_argument("slow")
    cells.set_defaults(run=command_cells)

    repair = commands.add_parser("repair")
    repair.add_argument("runs", nargs="+", help="LABEL=FILE")
    repair.set_defaults(run=command_repair)

    options = parser.parse_args()
    options.run(options)


if __name__ == "__main__":
    main()
