#!/usr/bin/env python3
# =============================================================================
# swap_links.py : netlist copy with two scan links swapped
# =============================================================================

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("flops", help="flop list of the chain trace")
    parser.add_argument("first", help="CHAIN:POSITION of the first flop")
    parser.add_argument("second", help="CHAIN:POSITION of the second flop")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    chains = {}
    for line in pathlib.Path(args.flops).read_text().splitlines():
        chain, name = line.split(maxsplit=1)
        chains.setdefault(int(chain), []).append(name.replace("\\", ""))

    names = []
    for pick in (args.first, args.second):
        chain, position = map(int, pick.split(":"))
        names.append(chains[chain][position])

    # Each flop's SI connection, found after its instance name
    text = pathlib.Path(args.netlist).read_text()
    spans = []
    for name in names:
        start = text.find(f"\\{name} ")
        if start < 0:
            sys.exit(f"flop {name} not found")
        match = re.compile(r"\.SI\(([^)]*)\)").search(text, start)
        spans.append(match.span(1))

    (first_start, first_end), (second_start, second_end) = sorted(spans)
    first_net = text[first_start:first_end]
    second_net = text[second_start:second_end]
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    pathlib.Path(args.output).write_text(text)
    print(f"SI of {names[0]} and {names[1]} swapped ({first_net}, {second_net})")


if __name__ == "__main__":
    main()
