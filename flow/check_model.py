#!/usr/bin/env python3
# =============================================================================
# check_model.py : timing model port arcs against flat timing
# =============================================================================

"""Compare the port timing of the block's timing model with flat timing.

Usage: check_model.py FLAT MODEL --tolerance PS [--report REPORT]

FLAT and MODEL hold lines of port, kind (setup, hold, late, early) and a time
in ps, from the flat timing of the final database and from the model timed in
a wrapper. Every figure of FLAT must be in MODEL within the tolerance. Exits 1
on a miss, on a missing figure or on an empty sample.
"""

import argparse
import sys


def read_figures(path):
    figures = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            port, kind, value = line.split()
            figures[(port, kind)] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flat")
    parser.add_argument("model")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference, ps")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = []
    misses = 0
    try:
        flat = read_figures(arguments.flat)
        model = read_figures(arguments.model)
    except (OSError, ValueError) as error:
        flat, model = {}, {}
        lines.append(f"MISS  cannot read the figures: {error}")
        misses += 1
    if not flat and not misses:
        lines.append("MISS  the flat timing holds no figure")
        misses += 1

    lines.append(f"{'port':<24} {'kind':<6} {'flat ps':>9} {'model ps':>9} {'diff ps':>8}")
    worst = 0.0
    for (port, kind), value in flat.items():
        if (port, kind) not in model:
            lines.append(f"{port:<24} {kind:<6} {value:9.2f} {'-':>9} {'-':>8}  MISS, not in the model")
            misses += 1
            continue
        difference = model[(port, kind)] - value
        worst = max(worst, abs(difference))
        verdict = "pass" if abs(difference) <= arguments.tolerance else "MISS"
        misses += verdict == "MISS"
        lines.append(f"{port:<24} {kind:<6} {value:9.2f} {model[(port, kind)]:9.2f} {difference:8.2f}  {verdict}")
    lines.append(f"{len(flat)} figures of {len({port for port, _ in flat})} ports, worst difference {worst:.2f} ps, "
                 f"tolerance {arguments.tolerance:.2f} ps, {misses} missed")
    lines.append("PASS" if not misses else "FAIL")

    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"flat  {arguments.flat}\nmodel {arguments.model}\n{text}")
    print(text, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
