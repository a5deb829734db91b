#!/usr/bin/env python3
# =============================================================================
# hold_margins.py : estimate error percentiles against the hold margins
# =============================================================================

import argparse
import math
import os
import sys
from pathlib import Path

from hold_correlation import read_endpoints

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan  # noqa: E402

CLASSES = [("scan", "scan inputs"), ("sram", "SRAM inputs"), ("data", "other data"), ("output", "output ports")]
STAGES = [("clock tree", "placement", 95), ("global routing", "global_routing_fitted", 99)]
SETTINGS = {"clock tree": "HOLD_MARGINS_CTS", "global routing": "HOLD_MARGINS_GRT"}
TARGET = 5.0


# The margins in force for the level that IPF_LEVEL names. Output ports are
# repaired in the data class.
def margins():
    settings = floorplan.read_settings(floorplan.FLOW_DIR / "config_route.mk")
    settings.update(floorplan.level_settings())
    found = {}
    for stage, name in SETTINGS.items():
        words = settings[name].split()
        for kind, value in zip(words[0::2], words[1::2]):
            found[(stage, kind)] = float(value)
        found[(stage, "output")] = found[(stage, "data")]
    return found


# A margin is the hold target plus the measured error, rounded up to 0.5 ps.
def derived(measured):
    return math.ceil(2 * (TARGET + max(measured, 0.0))) / 2


# The margins of record hold-2 were taken at the nearest rank, the smallest
# error with at least the share of the sample at or below it.
def rank(values, share):
    ordered = sorted(values)
    return ordered[max(math.ceil(len(ordered) * share / 100.0), 1) - 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="slack files of make hold-correlation")
    parser.add_argument("--limit", type=float, default=20.0)
    options = parser.parse_args()

    folder = Path(options.folder)
    in_force = margins()
    print(f"Level {os.environ.get('IPF_LEVEL', 'ipf') or 'ipf'}, margins of its settings.")
    signoff = read_endpoints(folder / "signoff_ff_func.tsv")
    print(f"Hold error at FF in mode func, estimate less sign-off, over endpoints under {options.limit:g} ps "
          f"at sign-off (ps).")
    header = (f"{'stage':<16}{'class':<15}{'sample':>8}{'p95':>8}{'p99':>8}{'worst':>8}{'margin':>8}"
              f"{'derived':>9}  verdict")
    print(header)
    print("-" * len(header))

    for stage, view, share in STAGES:
        estimate = read_endpoints(folder / f"{view}_ff_func.tsv")
        for kind, title in CLASSES:
            errors = [estimate[name][1] - slack for name, (k, slack) in signoff.items()
                      if k == kind and slack < options.limit and name in estimate]
            margin = in_force[(stage, kind)]
            if not errors:
                print(f"{stage:<16}{title:<15}{0:>8}{'-':>8}{'-':>8}{'-':>8}{margin:>8.1f}{'-':>9}  no sample")
                continue
            measured = rank(errors, share)
            verdict = "covered" if margin - TARGET >= measured else "NOT covered"
            print(f"{stage:<16}{title:<15}{len(errors):>8}{rank(errors, 95):>+8.2f}{rank(errors, 99):>+8.2f}"
                  f"{max(errors):>+8.2f}{margin:>8.1f}{derived(measured):>9.1f}  {verdict} at p{share}")

    print()
    print("Sign-off hold at FF by class (ps).")
    for analysis in ("ff_func", "ff_shift"):
        endpoints = read_endpoints(folder / f"signoff_{analysis}.tsv")
        for kind, title in CLASSES:
            slacks = [slack for k, slack in endpoints.values() if k == kind]
            print(f"{analysis:<10}{title:<15}{len(slacks):>8} ends  worst {min(slacks):+7.2f}"
                  f"  under {options.limit:g} ps {sum(s < options.limit for s in slacks):>6}")


if __name__ == "__main__":
    main()
