#!/usr/bin/env python3
# =============================================================================
# compare_sdc.py : two constraints files written by the timer, compared
# =============================================================================

"""Compare the constraints that the timer wrote from two sources.

Usage: compare_sdc.py EXPECTED FOUND

Both files are written by the timer's write_sdc. Their commands, with
continued lines joined, comments left out and numbers written plainly, must
be the same, in any order. Exits 1 on a difference or on an empty file.
"""

import re
import sys
from collections import Counter


def commands(path):
    found = Counter()
    pending = ""
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                pending += line[:-1].strip() + " "
                continue
            text = pending + line.strip()
            pending = ""
            words = [f"{float(word):.4f}" if re.fullmatch(r"-?\d+(\.\d+)?", word) else word for word in text.split()]
            found[" ".join(words)] += 1
    return found


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    expected, found = (commands(path) for path in sys.argv[1:])
    missing = expected - found
    extra = found - expected
    print(f"{sys.argv[2]}: {sum(found.values())} commands, {sum(expected.values())} expected, "
          f"{sum(missing.values())} missing, {sum(extra.values())} not expected")
    for text in list(missing)[:5]:
        print(f"MISS  missing: {text[:160]}")
    for text in list(extra)[:5]:
        print(f"MISS  not expected: {text[:160]}")
    return 1 if missing or extra or not expected else 0


if __name__ == "__main__":
    sys.exit(main())
