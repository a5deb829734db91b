#!/usr/bin/env python3
# =============================================================================
# check_period.py : timing model's minimum period against its clock
# =============================================================================

import argparse
import re
import sys


def minimum_period(path):
    """Largest minimum_period value of the model, in the library's unit (ps)."""
    with open(path) as library:
        text = library.read()
    values = []
    for match in re.finditer(r"timing_type\s*:\s*minimum_period\s*;(.*?)\}\s*\}", text, re.S):
        values += [float(value) for value in re.findall(r'values\s*\(\s*"([-0-9.eE+]+)"\s*\)', match.group(1))]
    if not values:
        sys.exit(f"{path}: no minimum_period arc")
    return max(values)


def clock_period(path, clock):
    with open(path) as constraints:
        text = constraints.read()
    match = re.search(r"create_clock\s+-name\s+" + re.escape(clock) + r"\s+-period\s+([0-9.]+)", text)
    if not match:
        sys.exit(f"{path}: no create_clock of {clock} with a period")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Check each model's minimum period against its mode's clock")
    parser.add_argument("pairs", nargs="+", metavar="LIB:SDC", help="model and the constraints of its mode")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"{'model':36} {'constraints':28} {'min period':>10} {'period':>8} {'margin':>8}"]
    failed = 0
    for pair in args.pairs:
        if pair.count(":") != 1:
            sys.exit(f"not a LIB:SDC pair: {pair}")
        library, constraints = pair.split(":")
        needed = minimum_period(library)
        period = clock_period(constraints, args.clock)
        margin = period - needed
        verdict = "pass" if margin >= 0 else "MISS"
        failed += verdict != "pass"
        lines.append(f"{library[-36:]:36} {constraints[-28:]:28} {needed:10.1f} {period:8.1f} {margin:+8.1f}  {verdict}")

    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as report:
        report.write(text)
    sys.stdout.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
