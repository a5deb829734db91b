#!/usr/bin/env python3
# =============================================================================
# handoff_sdc.py : stand-alone hand-off constraints from resolved ones
# =============================================================================

"""Write the hand-off constraints of one mode.

Usage: handoff_sdc.py RAW REFERENCES PORTS MODE SOURCE OUTPUT [--model MODEL]

RAW is the constraints file written by the timer after the project's
constraints (SOURCE) were read on the final database, with every port budget
resolved against a reference pin. REFERENCES lists each reference pin with
its arrival and the mean arrival of its clock, and PORTS every port of the
design. Commands that differ only in their port are joined, whole buses are
written with [*], and each budget gets a comment naming its reference.
MODEL, when given, receives the same constraints without drivers and port
delays, for the timing model.
"""

import argparse
import os
import re
import sys
from collections import OrderedDict

SECTIONS = [
    ("Clocks", ("create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_clock_latency", "set_clock_transition", "set_clock_groups")),
    ("Case analysis and derates", ("set_case_analysis", "set_timing_derate")),
    ("Drivers and loads", ("set_driving_cell", "set_load", "set_input_transition")),
    ("Port budgets", ("set_input_delay", "set_output_delay")),
    ("Exceptions", ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")),
]
MODEL_DROPS = ("set_driving_cell", "set_input_delay", "set_output_delay")
PORT_COMMAND = re.compile(r"^(.*)\[get_ports \{([^{}\s]+)\}\]$")
BUDGET = re.compile(r"^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) "
                    r"-add_delay -reference_pin \[get_pins \{([^{}]+)\}\] $")


def read_commands(path):
    """Commands of a constraints file, continued lines joined, comments left out."""
    commands = []
    pending = ""
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                pending += line[:-1].strip() + " "
                continue
            commands.append(pending + line.strip())
            pending = ""
    if pending:
        raise ValueError(f"{path} ends inside a continued line")
    return commands


def plain_number(token):
    if re.fullmatch(r"-?\d+\.\d+", token):
        return f"{float(token):.4f}".rstrip("0").rstrip(".")
    return token


def bus_patterns(names, ports):
    """Port names with every whole bus written as base[*]."""
    buses = OrderedDict()
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        buses.setdefault(match.group(1) if match else name, []).append(name)
    result = []
    for base, members in buses.items():
        whole = ports.get(base)
        if whole and len(members) > 1 and set(members) == whole:
            result.append(f"{base}[*]")
        else:
            result.extend(members)
    return result


def port_list(names):
    lines = []
    for start in range(0, len(names), 6):
        lines.append(" ".join(names[start:start + 6]))
    if len(lines) == 1:
        return "[get_ports {" + lines[0] + "}]"
    return "[get_ports {\\\n    " + " \\\n    ".join(lines) + "}]"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("raw")
    parser.add_argument("references")
    parser.add_argument("ports")
    parser.add_argument("mode")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--model")
    arguments = parser.parse_args()

    commands = read_commands(arguments.raw)

    references = {}
    corner = "SS"
    with open(arguments.references) as file:
        for line in file:
            if line.startswith("#"):
                corner = line.rstrip().rsplit("(", 1)[-1].rstrip(")")
                continue
            clock, pin, arrival, mean, count = line.split()
            references[(clock, pin)] = (float(arrival), float(mean), int(count))

    ports = {}
    with open(arguments.ports) as file:
        for name in file.read().split():
            match = re.fullmatch(r"(.+)\[(\d+)\]", name)
            if match:
                ports.setdefault(match.group(1), set()).add(name)

    # Commands that differ only in their one port are joined, in the order
    # of their first appearance.
    groups = OrderedDict()
    for command in commands:
        match = PORT_COMMAND.match(command)
        key = (match.group(1), True) if match else (command, False)
        groups.setdefault(key, []).append(match.group(2) if match else None)

    sections = OrderedDict((title, []) for title, _ in SECTIONS)
    sections["Other constraints"] = []
    for (text, joined), names in groups.items():
        name = text.split()[0]
        title = next((title for title, members in SECTIONS if name in members), "Other constraints")
        if joined:
            prefix = " ".join(plain_number(token) for token in text.split(" "))
            sections[title].append((name, text, prefix + port_list(bus_patterns(names, ports))))
        else:
            sections[title].append((name, text, " ".join(plain_number(token) for token in text.split(" "))))

    budgets = [BUDGET.match(text) for entries in sections.values() for _, text, _ in entries]
    budgets = [match for match in budgets if match]
    missing = {(match.group(3), match.group(5)) for match in budgets} - set(references)
    if missing:
        raise SystemExit(f"handoff_sdc: no arrival for the reference pins {sorted(missing)}")

    def write(path, drops):
        with open(path, "w") as out:
            rule = "# " + "=" * 77
            out.write(f"{rule}\n# {os.path.basename(path)} : mode {arguments.mode} constraints of level ipf, ps and fF\n"
                      f"{rule}\n\n")
            out.write(f"# Generated by flow/handoff_sdc.py from {arguments.source}, read on the final\n"
                      f"# database with its extracted parasitics at {corner}. It sources no other file.\n")
            if drops:
                out.write("# Drivers and port delays are left out for the timing model.\n")
            out.write("\ncurrent_design ipf\n")
            for title, entries in sections.items():
                entries = [entry for entry in entries if entry[0] not in drops and entry[0] != "current_design"]
                if not entries:
                    continue
                out.write(f"\n# {'-' * 77}\n# {title}\n# {'-' * 77}\n\n")
                if title == "Port budgets":
                    out.write("# Every budget counts from the clock arrival at a reference pin, the clock\n"
                              "# pin of the register whose mid arrival lies nearest the mean over all the\n"
                              f"# clock's registers at {corner}. Mid arrivals at {corner}, with the derates and\n"
                              "# the clk driver above:\n")
                    for (clock, pin), (arrival, mean, count) in references.items():
                        out.write(f"#   {clock:<8} {pin}  {arrival:.1f} ps, mean of {count} registers {mean:.1f} ps\n")
                    out.write("\n")
                for name, text, line in entries:
                    match = BUDGET.match(text)
                    if match:
                        command, value, clock, side, pin = match.groups()
                        out.write(f"# {side} {plain_number(value)} ps, counted from {clock} at {pin}\n")
                    out.write(line + "\n")

    write(arguments.output, ())
    if arguments.model:
        write(arguments.model, MODEL_DROPS)
    print(f"{arguments.output}: {len(commands)} commands in {sum(len(entries) for entries in sections.values())}, "
          f"{len(budgets)} budgets against {len(references)} reference pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
