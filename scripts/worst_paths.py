#!/usr/bin/env python3
# =============================================================================
# worst_paths.py : worst sign-off setup and hold paths
# =============================================================================

"""Worst setup and hold path of each mode and corner, as the sign-off
command's reports in FOLDER/TOP/timing/MODE/CORNER give them.

Exits 1 on a missing report, a path that cannot be read, or a report
without a path.
"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

MODES   = ["func", "shift"]
CORNERS = ["SS", "FF"]
CHECKS  = [("setup", "max"), ("hold", "min")]

SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$", re.M)
TIME_LINE  = re.compile(r"^\s*(-?\d+\.\d+)\s+data (required|arrival) time\s*$", re.M)


def fail(message):
    sys.exit(f"worst_paths.py: {message}")


def field(section, name, report, number):
    """The one value of a 'Name: value' line in a path."""
    values = re.findall(rf"^{name}: (\S.*?)\s*$", section, re.M)
    if len(values) != 1:
        fail(f"{report}: path {number}: cannot read '{name}'")
    return values[0]


# =============================================================================
# Report
# =============================================================================

def read_paths(report, path_type):
    """[(slack_ns, startpoint, endpoint, group)] of one report."""
    if not report.is_file():
        fail(f"missing report {report}")
    text = report.read_text()
    sections = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    if len(sections) < 2:
        fail(f"{report}: no path")
    if sections[0].strip():
        fail(f"{report}: cannot read the text before the first path")

    paths = []
    for number, section in enumerate(sections[1:], 1):
        startpoint = field(section, "Startpoint", report, number).split()[0]
        endpoint = field(section, "Endpoint", report, number).split()[0]
        group = field(section, "Path Group", report, number)
        if field(section, "Path Type", report, number) != path_type:
            fail(f"{report}: path {number}: not a {path_type} path")

        # Slack, checked against the report's own summary lines
        slacks = SLACK_LINE.findall(section)
        times = TIME_LINE.findall(section)
        if len(slacks) != 1 or len(times) < 2:
            fail(f"{report}: path {number}: cannot read the slack of {endpoint}")
        slack = float(slacks[0][0])
        (required, kind_1), (arrival, kind_2) = times[-2], times[-1]
        if (kind_1, kind_2) != ("required", "arrival"):
            fail(f"{report}: path {number}: cannot read the slack of {endpoint}")
        if path_type == "max":
            difference = float(required) + float(arrival)
        else:
            difference = -float(arrival) - float(required)
        if abs(difference - slack) > 0.00015:
            fail(f"{report}: path {number}: slack {slack} does not follow from its required and arrival times")
        paths.append((slack, startpoint, endpoint, group))
    return paths


# =============================================================================
# Table
# =============================================================================

def table_line(row, widths):
    """One row, slack right-aligned."""
    cells = (value.rjust(width) if column == 3 else value.ljust(width)
             for column, (value, width) in enumerate(zip(row, widths)))
    return "  ".join(cells).rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", nargs="?", default=ROOT / "build/signoff", type=Path)
    parser.add_argument("--top", default="ipf")
    parser.add_argument("--run", default="", help="run named in the title")
    parser.add_argument("--modes", nargs="+", default=MODES, help="modes of the configuration")
    args = parser.parse_args()

    rows = []
    for mode in args.modes:
        for corner in CORNERS:
            for check, path_type in CHECKS:
                report = args.folder / args.top / "timing" / mode / corner / f"{check}.rpt"
                slack, startpoint, endpoint, group = min(read_paths(report, path_type))
                rows.append([mode, corner, check, f"{slack * 1000:+.1f}", group, startpoint, endpoint])

    header = ["mode", "corner", "check", "slack_ps", "group", "startpoint", "endpoint"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print("Worst sign-off paths" + (f", run {args.run}" if args.run else ""))
    print()
    print(rule)
    print(table_line(header, widths))
    print(rule)
    for row in rows:
        print(table_line(row, widths))
    print(rule)


if __name__ == "__main__":
    main()
