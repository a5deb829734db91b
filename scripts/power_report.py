#!/usr/bin/env python3
# =============================================================================
# power_report.py : power by unit and kind, and register enable groups
# =============================================================================

"""Split the sign-off power of a routed netlist by unit and kind of cell, and
list the groups of registers that load on one enable with the saving expected
from gating their clock.

Usage: power_report.py [--power TSV] [--activity TCL] [--netlist V]
                       [--liberty LIB ...] [--split UNIT ...] [--clock PORT]
                       [--min-width N] [--top N]

Exits 1 on a missing input, a line that cannot be read, or a table that does
not add up to the total.
"""

import argparse
import collections
import glob
import gzip
import os
import re
import sys
from pathlib import Path

ROOT     = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"

KINDS = ("free register", "gated register", "clock buffer", "clock gate", "other", "macro")

# Cones of a register's next state, in leaf nets besides its own output
CONE_LEAVES = (12, 16)


def fail(message):
    sys.exit(f"power_report.py: {message}")


def read_lines(path):
    if not Path(path).is_file():
        fail(f"missing input {path}")
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        yield from handle


# =============================================================================
# Inputs
# =============================================================================

LIBERTY_LINE = re.compile(r'^\s*(cell|pin|bus|direction|area|ff|latch|statetable)\s*[(:]\s*"?([^";)]*)')
FUNCTION     = re.compile(r'^\s*function\s*:\s*"([^"]*)"')


def read_liberty(paths):
    """{cell: {"area", "sequential", "outputs" {pin: function or None}}}."""
    cells = {}
    for path in paths:
        cell = pin = None
        for line in read_lines(path):
            match = LIBERTY_LINE.match(line)
            if not match:
                function = FUNCTION.match(line)
                if function and pin in cell["outputs"]:
                    cell["outputs"][pin] = function.group(1)
                continue
            key, value = match.group(1), match.group(2).strip()
            if key == "cell":
                cell = cells.setdefault(value, {"area": 0.0, "sequential": False, "outputs": {}})
                pin = None
            elif key == "area" and cell:
                cell["area"] = float(value)
            elif key in ("pin", "bus") and cell:
                pin = value
            elif key == "direction" and pin and value == "output":
                cell["outputs"].setdefault(pin, None)
            elif key in ("ff", "latch", "statetable") and cell:
                cell["sequential"] = True
    for cell in cells.values():
        cell["logic"] = {pin: compile_function(text) for pin, text in cell["outputs"].items()
                         if text and not cell["sequential"]}
    return cells


def compile_function(text):
    """Liberty function as a Python function of a {pin: truth table} map."""
    if text.strip() in ("0", "1"):
        function = eval(f"lambda pins: {-int(text.strip())}")
        function.inputs = []
        return function
    names = set(re.findall(r"[A-Za-z_]\w*", text))
    expression = re.sub(r"[A-Za-z_]\w*", lambda m: f"pins[{m.group(0)!r}]", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    function = eval(f"lambda pins: {expression}")
    function.inputs = sorted(names)
    return function


STATEMENT = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)


def read_netlist(path):
    """{instance: (cell, {pin: [nets]})} of a flat structural netlist."""
    text = "".join(read_lines(path))
    body = text[text.index(");") + 2:] if "module" in text else fail(f"no module in {path}")
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "inout", "wire", "assign", "endmodule")):
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail(f"{path}: cannot read '{statement[:80]}'")
        cell, name, connections = match.groups()
        pins = {pin: [net.strip().lstrip("\\") for net in nets.strip("{}").split(",") if net.strip()]
                for pin, nets in CONNECTION.findall(connections)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def read_power(path):
    """{instance: (cell, total W)} of the per-instance power table."""
    power = {}
    lines = read_lines(path)
    if next(lines, "").split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    for number, line in enumerate(lines, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            internal, switching, leakage, total = map(float, fields[2:])
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        if len(fields) != 6 or abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        power[fields[0]] = (fields[1], total)
    return power


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """{pin or port: (transitions per second, share of time high)}."""
    activity = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line.strip())
        if not match:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


# =============================================================================
# Netlist graph
# =============================================================================

class Design:
    def __init__(self, instances, liberty):
        self.instances = instances
        self.liberty = liberty
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            if cell not in liberty:
                fail(f"cell {cell} of {name} is in no liberty file")
            outputs = liberty[cell]["outputs"]
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def cell(self, name):
        return self.liberty[self.instances[name][0]]

    def kind_of_cell(self, name):
        cell = self.instances[name][0]
        if cell.startswith("fakeram"):
            return "macro"
        if cell.startswith("ICG"):
            return "clock gate"
        return "register" if self.cell(name)["sequential"] else "logic"

    def logic_driver(self, net):
        """(instance, output pin) of a combinational driver, else None."""
        found = self.driver.get(net)
        if found and self.kind_of_cell(found[0]) == "logic" and found[1] in self.cell(found[0])["logic"]:
            return found
        return None

    def follow(self, net):
        """Source net of a buffer and inverter chain, and its inversion."""
        inverted = False
        while True:
            found = self.logic_driver(net)
            if not found:
                return net, inverted
            function = self.cell(found[0])["logic"][found[1]]
            if len(function.inputs) != 1:
                return net, inverted
            inverted ^= function({function.inputs[0]: 0}) & 1 == 1
            net = self.instances[found[0]][1][function.inputs[0]][0]


# =============================================================================
# Clock network
# =============================================================================

def trace_clocks(design, activity):
    """Clock tree cells, and the clock gate (or None) ahead of each register."""
    tree = set()
    gate_of = {}

    def walk(net):
        """Trace a clock net back to its source, marking the tree cells."""
        gate = None
        while True:
            found = design.driver.get(net)
            if not found:
                return gate
            name, pin = found
            kind = design.kind_of_cell(name)
            if kind == "clock gate":
                gate = gate or name
                net = design.instances[name][1]["CLK"][0]
                continue
            if kind != "logic":
                return gate
            tree.add(name)
            function = design.cell(name)["logic"][pin]
            rate = activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
            inputs = [design.instances[name][1][one][0] for one in function.inputs]
            if len(inputs) > 1:
                # At a clock multiplexer, follow the inputs that switch at least half as often as its output.
                for one in function.inputs:
                    if activity.get(f"{name}.{one}", (0.0, 0.0))[0] >= rate / 2:
                        walk(design.instances[name][1][one][0])
                return gate
            net = inputs[0]

    for name, (cell, pins) in design.instances.items():
        kind = design.kind_of_cell(name)
        clock = pins.get("CLK") or pins.get("clk")
        if kind in ("register", "macro", "clock gate") and clock:
            gate = walk(clock[0])
            if kind == "register":
                gate_of[name] = gate
    return tree, gate_of


# =============================================================================
# Enable groups
# =============================================================================

def pattern(index, count):
    """Truth table of variable index among count variables."""
    size = 1 << count
    block = (1 << (1 << index)) - 1
    repeat = ((1 << size) - 1) // ((1 << (2 << index)) - 1)
    return repeat * (block << (1 << index))


def next_state_cone(design, register, limit):
    """Leaf nets and evaluation order of the logic feeding a register's D."""
    pins = design.instances[register][1]
    own = pins["QN"][0] if "QN" in pins else pins["Q"][0]
    start = pins["D"][0]
    leaves, order, seen = [], [], {start}
    queue = collections.deque([start])
    while queue:
        net = queue.popleft()
        found = design.logic_driver(net) if net != own else None
        inputs = []
        if found:
            function = design.cell(found[0])["logic"][found[1]]
            inputs = [design.instances[found[0]][1][one][0] for one in function.inputs]
        fresh = [one for one in dict.fromkeys(inputs) if one not in seen]
        if not found or len(leaves) + len(queue) + len(fresh) > limit + 1:
            leaves.append(net)
            continue
        order.append((net, found))
        seen.update(fresh)
        queue.extend(fresh)
    return own, leaves, order


def evaluate(design, leaves, order, own, level):
    """Truth tables of the cone's nets over its leaves, the register's own
    output held at one level."""
    inputs = [net for net in leaves if net != own]
    mask = (1 << (1 << len(inputs))) - 1
    values = {net: pattern(index, len(inputs)) for index, net in enumerate(inputs)}
    values[own] = mask if level else 0
    drivers = dict(order)

    def value(net):
        if net not in values:
            name, pin = drivers[net]
            function = design.cell(name)["logic"][pin]
            pins = design.instances[name][1]
            values[net] = function({one: value(pins[one][0]) for one in function.inputs}) & mask
        return values[net]

    for net in drivers:
        value(net)
    return values, mask


def enable_of(design, register):
    """Load covers of a register and the cells that read its own output.

    A cover is a set of (source net, loading level) such that the register
    holds its value whenever every net of the set is idle. Single nets are
    looked for first, in a wider cone if need be, then pairs, whose gate
    enable would be their OR. The covers are None when the next state never
    equals the present one alone."""
    for limit in CONE_LEAVES:
        own, leaves, order = next_state_cone(design, register, limit)
        if own not in leaves:
            return None, []
        low, mask = evaluate(design, leaves, order, own, 0)
        high, _ = evaluate(design, leaves, order, own, 1)
        if "QN" in design.instances[register][1]:
            low, high = high, low
        start = design.instances[register][1]["D"][0]
        load = ~(~low[start] & high[start]) & mask
        if load == mask:
            return None, []

        # Nets of the cone that do not depend on the register, at either level
        terms = {}
        for net in low:
            if net != own and low[net] == high[net] and low[net] not in (0, mask):
                source, inverted = design.follow(net)
                for level, value in ((1, low[net]), (0, ~low[net] & mask)):
                    terms.setdefault((source, level ^ inverted), value)
        covers = [frozenset([term]) for term, value in terms.items() if load & ~value == 0]
        if covers:
            break
    if not covers:
        listed = list(terms.items())
        covers = [frozenset([first, second]) for index, (first, one) in enumerate(listed)
                  for second, other in listed[index + 1:]
                  if first[0] != second[0] and load & ~(one | other) == 0]

    # Load multiplexer cells, reading the register back
    feedback = []
    for _, (name, pin) in order:
        inputs = design.cell(name)["logic"][pin].inputs
        if len(inputs) > 1 and any(design.follow(design.instances[name][1][one][0])[0] == own for one in inputs):
            feedback.append(name)
    return covers, feedback


def group_registers(design, registers, rate, min_width):
    """Enable groups {(owner, cover): [registers]} and each register's feedback cells."""
    found = {name: enable_of(design, name) for name in registers}
    sharing = collections.Counter(cover for covers, _ in found.values() if covers for cover in covers)
    groups = collections.defaultdict(list)
    for name, (covers, _) in found.items():
        if not covers:
            continue
        # The lowest load rate among covers wide enough to gate, then the narrowest
        cover = min(covers, key=lambda one: (sharing[one] < min_width, rate(one), sharing[one], sorted(one)))
        groups[(owner(name), cover)].append(name)
    return groups, {name: feedback for name, (_, feedback) in found.items()}


# =============================================================================
# Names and units
# =============================================================================

def owner(name):
    """Instance path of the module that holds a register."""
    return name.rsplit(".", 1)[0] if "." in name else ""


def register_name(name):
    """Register of a flop, without its bit index and synthesis suffix."""
    base = re.sub(r"\$_\w+_$", "", name.rsplit(".", 1)[-1])
    return re.sub(r"\[\d+\]$", "", base)


def attribute(design, split):
    """Share of every instance by unit: whole where it has a hierarchical
    name, else split by the registers, macros and ports its outputs reach."""
    reach = {}

    def shares(nets):
        found = collections.Counter()
        for net in nets:
            if net not in reach:
                reach[net] = collections.Counter()
                for name, _ in design.loads[net]:
                    if "." in name or design.kind_of_cell(name) != "logic":
                        reach[net][unit(name, split)] += 1.0
                    else:
                        reach[net].update(shares(outputs(name)))
                reach[net] = reach[net] or collections.Counter({"(top level)": 1.0})
            found.update(reach[net])
        return found

    def outputs(name):
        cell, pins = design.instances[name]
        return [net for pin in design.liberty[cell]["outputs"] for net in pins.get(pin, [])]

    sys.setrecursionlimit(1000000)
    units = {}
    for name in design.instances:
        if "." in name or design.kind_of_cell(name) != "logic":
            units[name] = {unit(name, split): 1.0}
            continue
        found = shares(outputs(name))
        total = sum(found.values())
        units[name] = {part: weight / total for part, weight in found.items()}
    return units


def unit(name, split=()):
    """Unit instance holding an instance, generate indices as [*]; a unit
    named in split is taken one instance further down."""
    found, first = [], None
    for part in name.split(".")[:-1]:
        found.append(re.sub(r"\[\d+\]$", "[*]", part))
        if part.startswith("u_"):
            if first or ".".join(found) not in split:
                return ".".join(found)
            first = ".".join(found)
    return first or "(top level)"


# =============================================================================
# Cost of gating, from the groups gated already
# =============================================================================

def fit_line(points):
    """Least-squares (intercept, slope) of weighted (x, y, weight) points."""
    total = sum(weight for _, _, weight in points)
    mean_x = sum(x * weight for x, _, weight in points) / total
    mean_y = sum(y * weight for _, y, weight in points) / total
    spread = sum(weight * (x - mean_x) ** 2 for x, _, weight in points)
    slope = sum(weight * (x - mean_x) * (y - mean_y) for x, y, weight in points) / spread
    return mean_y - slope * mean_x, slope


def gated_groups(design, tree, gate_of, power, activity):
    """(gate, enable rate, bits, register W, gate W, gated tree W) of each clock gate."""
    rows = []
    for gate, (_, pins) in design.instances.items():
        if design.kind_of_cell(gate) != "clock gate":
            continue
        bits = [name for name, one in gate_of.items() if one == gate]
        below, nets = [], [pins["GCLK"][0]]
        while nets:
            for name, _ in design.loads[nets.pop()]:
                if name in tree:
                    below.append(name)
                    nets.append(design.instances[name][1]["Y"][0])
        if f"{gate}.ENA" not in activity:
            fail(f"no activity on {gate}.ENA")
        rows.append((gate, activity[f"{gate}.ENA"][1], len(bits), sum(power[name][1] for name in bits),
                     power[gate][1], sum(power[name][1] for name in below)))
    if len(rows) < 2:
        fail("fewer than two clock gates to measure the cost of gating")
    return rows


# =============================================================================
# Report
# =============================================================================

def table(header, rows, align=None):
    """reStructuredText simple table."""
    cells = [[str(one) for one in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    align = align or "<" + ">" * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        lines.append("  ".join(f"{value:{side}{width}}" for value, side, width in zip(row, align, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def unit_table(title, sums, units, total=None):
    rows = [[one] + [milliwatts(sums[(one, part)]) for part in KINDS]
            + [milliwatts(sum(sums[(one, part)] for part in KINDS))] for one in units]
    if total is not None:
        rows.append(["total"] + [milliwatts(sum(sums[(one, part)] for one in units)) for part in KINDS]
                    + [milliwatts(total)])
    print(f"{title}\n")
    print(table(["unit"] + list(KINDS) + ["total"], rows))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--power", default=ROOT / "build/signoff/ipf/power/instances.tsv")
    parser.add_argument("--activity", default=ROOT / "build/signoff/ipf/activity/activity.tcl")
    parser.add_argument("--netlist", default=ROOT / "build/signoff/ipf/layout/final.v")
    parser.add_argument("--liberty", nargs="+", default=sorted(
        glob.glob(str(PLATFORM / "lib/NLDM/asap7sc7p5t_*_TT_*.lib*"))) + [
        str(PLATFORM / f"lib/NLDM/{macro}.lib") for macro in ("fakeram7_64x256", "fakeram7_256x34")])
    parser.add_argument("--split", nargs="*", default=["u_replay"], help="units also shown by their own units")
    parser.add_argument("--clock", default="clk", help="clock port of the free-running registers")
    parser.add_argument("--min-width", type=int, default=8)
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()

    liberty = read_liberty([path for path in args.liberty if "_SRAM_" not in path and "FAKE" not in path])
    design = Design(read_netlist(args.netlist), liberty)
    power = read_power(args.power)
    activity = read_activity(args.activity)
    missing = [name for name in design.instances if name not in power]
    if missing:
        fail(f"{len(missing)} instances have no power, such as {missing[0]}")

    # Kind of every instance
    tree, gate_of = trace_clocks(design, activity)
    kind = {}
    for name in power:
        cell = design.kind_of_cell(name) if name in design.instances else "logic"
        if cell == "register":
            kind[name] = "gated register" if gate_of[name] else "free register"
        elif cell == "logic":
            kind[name] = "clock buffer" if name in tree else "other"
        else:
            kind[name] = cell

    # Unit by kind, each table checked against the total of the file
    total = sum(watts for _, watts in power.values())
    shares = attribute(design, args.split)
    fine = collections.defaultdict(float)
    for name, (_, watts) in power.items():
        for part, share in shares.get(name, {"(top level)": 1.0}).items():
            fine[(part, kind[name])] += watts * share
    coarse = collections.defaultdict(float)
    for (part, one), watts in fine.items():
        coarse[(unit(part + ".x"), one)] += watts
    by_kind = collections.Counter()
    for name, (_, watts) in power.items():
        by_kind[kind[name]] += watts
    for sums in (fine, coarse):
        for part in KINDS:
            added = sum(watts for (_, one), watts in sums.items() if one == part)
            if abs(added - by_kind[part]) > 1e-9 * total:
                fail(f"{part} sums to {added} W by unit against {by_kind[part]} W by instance")
        if abs(sum(sums.values()) - total) > 1e-9 * total or set(by_kind) - set(KINDS):
            fail(f"the table sums to {sum(sums.values())} W against a total of {total} W")

    def ranked(sums):
        whole = collections.Counter()
        for (part, _), watts in sums.items():
            whole[part] += watts
        return [part for part, _ in whole.most_common()]

    unit_table("Power by unit and kind (mW)", coarse, ranked(coarse), total)
    for part in args.split:
        inside = [one for one in ranked(fine) if one.startswith(part + ".") or one == part]
        unit_table(f"Power of {part} by its units and kind (mW)", fine, inside)
    logic = total - by_kind["macro"]
    print(f"total {milliwatts(total)} mW, macros {milliwatts(by_kind['macro'])} mW, logic {milliwatts(logic)} mW")
    print(f"registers {len(gate_of)}, gated {sum(1 for one in gate_of.values() if one)}, "
          f"clock gates {sum(1 for name in design.instances if design.kind_of_cell(name) == 'clock gate')}\n")

    # Cost of a gated register and of a gate, from the gates present
    measured = gated_groups(design, tree, gate_of, power, activity)
    bit_fixed, bit_slope = fit_line([(rate, watts / bits, bits) for _, rate, bits, watts, _, _ in measured])
    gate_fixed, gate_slope = fit_line([(rate, watts, 1) for _, rate, _, _, watts, _ in measured])
    tree_slope = sum(row[5] for row in measured) / sum(row[1] * row[2] for row in measured)
    below = {name for name in tree if any(gate_of.get(load) for net in design.instances[name][1].get("Y", [])
                                          for load, _ in design.loads[net])}
    leaves = collections.Counter()
    for name in tree - below:
        for net in design.instances[name][1].get("Y", []):
            leaves[name] += sum(1 for load, pin in design.loads[net] if load in gate_of and pin == "CLK")
    leaf_share = sum(power[name][1] for name in leaves if leaves[name]) / sum(leaves.values())
    print("Clock gates present by module (uW)\n")
    families = collections.defaultdict(list)
    for row in measured:
        families[re.sub(r"\[\d+\]", "[*]", owner(owner(row[0])))].append(row)
    rows = []
    for family, some in sorted(families.items(), key=lambda item: -len(item[1])):
        bits = sum(row[2] for row in some)
        rows.append([family, len(some), bits, f"{sum(row[1] for row in some) / len(some):.4f}",
                     f"{sum(row[3] for row in some) / bits * 1e6:.3f}", f"{sum(row[4] for row in some) / len(some) * 1e6:.3f}",
                     f"{sum(row[5] for row in some) / len(some) * 1e6:.3f}"])
    print(table(["module", "gates", "registers", "mean rate", "a register", "a gate", "tree below a gate"], rows))
    rates = [row[1] for row in measured]
    idle = [power[name][1] for name, gate in gate_of.items() if not gate and all(
        activity.get(f"{name}.{pin}", (1.0, 0.0))[0] == 0 for pin in ("D", "QN"))]
    print(f"\nMeasured on {len(measured)} clock gates with {sum(row[2] for row in measured)} registers, "
          f"enable rates {min(rates):.4f} to {max(rates):.4f}:")
    print(f"  gated register        {bit_fixed * 1e6:.4f} + {bit_slope * 1e6:.4f} x rate uW")
    print(f"  clock gate            {gate_fixed * 1e6:.4f} + {gate_slope * 1e6:.4f} x rate uW")
    print(f"  tree below a gate     {tree_slope * 1e6:.4f} x rate uW a register")
    print(f"  free-running leaves   {leaf_share * 1e6:.4f} uW a register")
    print(f"  free-running register {sum(idle) / len(idle) * 1e6:.4f} uW when its data never changes "
          f"({len(idle)} registers)\n")

    # Enable groups of the free-running registers
    def net_rate(source, level):
        driver = design.driver.get(source)
        key = f"{driver[0]}.{driver[1]}" if driver else source
        if key not in activity:
            fail(f"no activity on {key}")
        return activity[key][1] if level else 1 - activity[key][1]

    def cover_rate(cover):
        return min(1.0, sum(net_rate(*term) for term in cover))

    free = [name for name, gate in gate_of.items() if not gate]
    groups, feedback = group_registers(design, free, cover_rate, args.min_width)
    results = []
    for (path, cover), bits in groups.items():
        rate = cover_rate(cover)
        present = sum(power[name][1] for name in bits)
        after = len(bits) * (bit_fixed + bit_slope * rate) + gate_fixed + gate_slope * rate
        results.append({"unit": unit(bits[0], args.split), "owner": path, "bits": len(bits), "rate": rate,
                        "cover": cover, "members": bits, "names": sorted({register_name(name) for name in bits}),
                        "present": present, "saving": present - after,
                        "tree": len(bits) * (leaf_share - tree_slope * rate),
                        "cells": {cell for name in bits for cell in feedback[name]}})
    wide = sorted((one for one in results if one["bits"] >= args.min_width), key=lambda one: -one["saving"])
    narrow = [one for one in results if one["bits"] < args.min_width]
    chosen = [one for one in wide if one["saving"] > 0]

    print(f"Groups of {args.min_width} bits or more, first {min(args.top, len(wide))} of {len(wide)} by saving (uW)\n")
    rows = []
    for rank, one in enumerate(wide[:args.top], 1):
        names = ", ".join(one["names"][:2]) + (f" +{len(one['names']) - 2}" if len(one["names"]) > 2 else "")
        enable = " | ".join(f"{'' if level else '!'}{source}" for source, level in sorted(one["cover"]))
        rows.append([rank, one["owner"] or "(top level)", names, one["bits"], f"{one['rate']:.4f}",
                     f"{one['present'] * 1e6:.1f}", f"{one['saving'] * 1e6:.1f}", enable])
    print(table(["rank", "module", "registers", "bits", "load rate", "present", "saving", "enable"], rows,
                "><<>>>><"))

    print(f"\nGroups of {args.min_width} bits or more by unit (mW)\n")
    rows = []
    for part in sorted({one["unit"] for one in wide}, key=lambda part: -sum(
            one["saving"] for one in wide if one["unit"] == part)):
        inside = [one for one in wide if one["unit"] == part]
        bits = sum(one["bits"] for one in inside)
        rows.append([part, len(inside), sum(1 for one in inside if one["saving"] > 0), bits,
                     f"{sum(one['rate'] * one['bits'] for one in inside) / bits:.4f}",
                     milliwatts(sum(one["present"] for one in inside)), milliwatts(sum(one["saving"] for one in inside))])
    rows.append(["total", len(wide), len(chosen), sum(one["bits"] for one in wide), "",
                 milliwatts(sum(one["present"] for one in wide)), milliwatts(sum(one["saving"] for one in wide))])
    print(table(["unit", "groups", "with a saving", "bits", "mean rate", "present", "saving"], rows))
    print()
    for label, some in ((f"all {len(wide)} groups", wide), (f"the {len(chosen)} groups with a saving", chosen)):
        present = sum(one["present"] for one in some)
        gain = sum(one["saving"] for one in some)
        print(f"{label}, {sum(one['bits'] for one in some)} bits: present {milliwatts(present)} mW, after "
              f"{milliwatts(present - gain)} mW, saving {milliwatts(gain)} mW, logic power {milliwatts(logic)} mW "
              f"now and {milliwatts(logic - gain)} mW after")
    cells = set().union(*(one["cells"] for one in wide))
    pairs = [one for one in wide if len(one["cover"]) > 1]
    print(f"groups whose enable is the OR of two nets {len(pairs)} with {sum(one['bits'] for one in pairs)} bits")
    print(f"load multiplexer cells, reading their register back: {len(cells)}, "
          f"{sum(design.cell(name)['area'] for name in cells):.1f} um2, {milliwatts(sum(power[name][1] for name in cells))} mW")
    print(f"leaf clock buffers of the groups with a saving: {milliwatts(sum(one['tree'] for one in chosen))} mW less")
    grouped = {name for one in results for name in one["members"]}
    print(f"groups under {args.min_width} bits {len(narrow)} with {sum(one['bits'] for one in narrow)} bits and "
          f"{milliwatts(sum(one['present'] for one in narrow))} mW; free-running registers in no group "
          f"{len(free) - len(grouped)} with {milliwatts(sum(power[name][1] for name in free if name not in grouped))} mW")

    # Toggles of a register output per cycle of the clock, against its group's load rate
    if args.clock not in activity:
        fail(f"no activity on the clock port {args.clock}")
    clock_rate = activity[args.clock][0] / 2
    worst = max(activity[f"{name}.{'QN' if 'QN' in design.instances[name][1] else 'Q'}"][0] / clock_rate
                - one["rate"] for one in results for name in one["members"])
    if worst > 1e-3:
        fail(f"a register changes {worst:.4f} of the cycles more often than its group's enable allows")
    print("every grouped register changes at most as often as its enable allows")

if __name__ == "__main__":
    main()
