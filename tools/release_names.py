#!/usr/bin/env python3
# =============================================================================
# release_names.py : register names of packed arrays, as the reference words
# =============================================================================
"""Rename the flops of packed register arrays in a netlist as bits of words.

Usage: release_names.py REFERENCE NETLIST OUTPUT

The reference of the previous release holds some register arrays as words
(wire [W-1:0] \\u.name[i]), where the new RTL declares them packed, so that
synthesis names their flops by flat bit (\\u.name[k]$_DFF_P_). Each such flop
is renamed \\u.name[k / W][k % W]$..., the name that a word array's flop
takes, so that the equivalence checker pairs it with its word bit.
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    reference, netlist, output = sys.argv[1:]

    # Word arrays of the reference and their widths
    widths = {}
    for match in re.finditer(r"^\s*wire \[(\d+):0\] \\(\S+)\[(\d+)\] ;", open(reference).read(), re.M):
        base = match.group(2)
        width = int(match.group(1)) + 1
        if widths.setdefault(base, width) != width:
            sys.exit(f"release_names: {base} has words of {widths[base]} and {width} bits")

    # Flops named by one flat index under such a base
    renamed = 0

    def rename(match):
        nonlocal renamed
        base, bit, rest = match.group(1), int(match.group(2)), match.group(3)
        if base not in widths:
            return match.group(0)
        renamed += 1
        return f"\\{base}[{bit // widths[base]}][{bit % widths[base]}]{rest}"

    text = re.sub(r"\\(\S+?)\[(\d+)\](\$_\S*)", rename, open(netlist).read())
    with open(output, "w") as out:
        out.write(text)
    print(f"release_names: {len(widths)} word arrays in the reference, {renamed} flops renamed")


if __name__ == "__main__":
    main()
