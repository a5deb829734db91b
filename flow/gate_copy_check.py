#!/usr/bin/env python3
# =============================================================================
# gate_copy_check.py : clock gate copies against their originals
# =============================================================================

"""Check that the clock tree step's gate copies change no function.

Usage: gate_copy_check.py PLACED_DEF FINAL_DEF REPORT

Each clock gate of the placed design and its copies in the final design
(named after it with _copyN) must take their test enable from the same
source, traced back through buffers, and between them clock exactly the
flops that the gate clocked before the tree. A flop clocked by another gate,
a flop left out, a copy without its original or a test enable of another
source fails the check. The timing repair after the tree copies and remaps
enable logic, so that copies' enables can come from equal cells of other
names. The report counts those, and the sign-off equivalence check proves
the enables' function. Exits 1 on any miss, or on a DEF that it cannot read.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

GATE   = re.compile(r"^ICG")
BUFFER = re.compile(r"^BUFx")
COPY   = re.compile(r"^(.*)_copy\d+$")


def fail(message):
    sys.exit(f"gate_copy_check.py: {message}")


def read_def(path):
    """Return ({instance: master}, {net: [(instance, pin)]})."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if "\nCOMPONENTS " not in text or "\nNETS " not in text:
        fail(f"{path} has no COMPONENTS or NETS section")
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    masters = {name.replace("\\", ""): master
               for name, master in re.findall(r"^\s+- (\S+) (\S+)", section, re.M)}
    nets = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for block in section.split("\n    - ")[1:]:
        head = block.partition("+ ROUTED")[0]
        name = head.split()[0].replace("\\", "")
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    return masters, nets


def pin_nets(nets):
    """Return {(instance, pin): net}."""
    return {connection: name for name, connections in nets.items() for connection in connections}


def source(net, masters, driver_of, net_of):
    """Follow a net back through buffers to the pin or port that drives it."""
    if net is None:
        return ("none", "")
    for _ in range(64):
        driver = driver_of.get(net)
        if driver is None or not BUFFER.match(masters.get(driver[0], "")):
            return driver or ("PIN", net)
        net = net_of.get((driver[0], "A"))
        if net is None:
            return (driver[0], "A")
    fail(f"buffer chain from {net} longer than 64 cells")


def drivers(nets, masters):
    """Return {net: (instance, pin)} for the output pins that the check needs."""
    outputs = {"Y", "GCLK", "QN", "Q"}
    result = {}
    for name, connections in nets.items():
        for inst, pin in connections:
            if inst != "PIN" and pin in outputs:
                result[name] = (inst, pin)
    return result


def gate_groups(masters, nets):
    """Return {gate: set of flop instances on its GCLK}."""
    groups = {}
    for name, connections in nets.items():
        for inst, pin in connections:
            if pin == "GCLK" and GATE.match(masters.get(inst, "")):
                groups[inst] = {load for load, load_pin in connections if load != inst and load_pin == "CLK"}
    return groups


if len(sys.argv) != 4:
    fail(__doc__)
placed_def, final_def, report_path = sys.argv[1:4]

placed_masters, placed_nets = read_def(placed_def)
final_masters, final_nets = read_def(final_def)
before = gate_groups(placed_masters, placed_nets)
after = gate_groups(final_masters, final_nets)
if not before:
    fail(f"no clock gate in {placed_def}")

pin_nets_of = pin_nets(final_nets)
driver_of = drivers(final_nets, final_masters)

# -----------------------------------------------------------------------------
# Copies by original
# -----------------------------------------------------------------------------

copies = defaultdict(list)
misses = []
for gate in after:
    match = COPY.match(gate)
    original = match.group(1) if match else gate
    if original not in before:
        misses.append(f"{gate}: no gate {original} before the tree")
        continue
    copies[original].append(gate)

for original in before:
    if original not in copies:
        misses.append(f"{original}: gone after the tree")

rows = []
other_enable = 0
for original, members in sorted(copies.items()):
    flops = set()
    for member in members:
        mine = source(pin_nets_of.get((member, "SE")), final_masters, driver_of, pin_nets_of)
        theirs = source(pin_nets_of.get((original, "SE")), final_masters, driver_of, pin_nets_of)
        if mine != theirs:
            misses.append(f"{member}: SE from {mine[0]}/{mine[1]}, its original's from {theirs[0]}/{theirs[1]}")
        mine = source(pin_nets_of.get((member, "ENA")), final_masters, driver_of, pin_nets_of)
        theirs = source(pin_nets_of.get((original, "ENA")), final_masters, driver_of, pin_nets_of)
        if mine != theirs:
            other_enable += 1
        overlap = flops & after[member]
        if overlap:
            misses.append(f"{member}: clocks {len(overlap)} flops that another copy clocks too")
        flops |= after[member]
    lost = before[original] - flops
    gained = flops - before[original]
    if lost:
        misses.append(f"{original}: {len(lost)} of its flops left its copies, such as {sorted(lost)[0]}")
    if gained:
        misses.append(f"{original}: its copies clock {len(gained)} flops of another group, such as {sorted(gained)[0]}")
    rows.append((original, len(members), len(before[original])))

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

with open(report_path, "w") as report:
    copied = [row for row in rows if row[1] > 1]
    report.write(f"clock gates {len(before)} before the tree, {len(after)} after, "
                 f"{len(copied)} copied into {sum(row[1] for row in copied)}\n"
                 f"copies whose enable comes from another cell than their original's, after repair: {other_enable}\n\n")
    report.write(f"{'gate':74s} {'copies':>6s} {'flops':>6s}\n")
    for original, count, flops in sorted(copied, key=lambda row: -row[1]):
        report.write(f"{original:74s} {count:6d} {flops:6d}\n")
    report.write("\n")
    for miss in misses:
        report.write(f"MISS  {miss}\n")
    report.write(f"{'pass' if not misses else 'MISS'}  every copy takes its original's test enable, "
                 f"and the copies of each gate clock exactly its flops of the placed design\n")
print(Path(report_path).read_text().splitlines()[0])
for miss in misses[:20]:
    print(f"MISS  {miss}")
sys.exit(1 if misses else 0)
