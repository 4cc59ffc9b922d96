#!/usr/bin/env python3
# ==============================================================================
# check_slvt.py    SLVT share of the placed cells
# ==============================================================================
"""Fails when more than a quarter of the standard cells of a DEF are SLVT."""

import re
import sys

LIMIT = 0.25


def main(path):
    counts = {"SL": 0, "L": 0, "R": 0}
    in_components = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                # Filler and taps hold no logic and are left out of the count.
                if re.match(r"\s*-\s+\S+\s+(FILLER|TAPCELL|DECAP)", line):
                    continue
                found = re.match(r"\s*-\s+\S+\s+\S+_ASAP7_75t_(SL|L|R)\b", line)
                if found:
                    counts[found.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL no standard cells in {path}")
        return 1
    share = counts["SL"] / total
    print(f"cells {total}: SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}")
    verdict = "ok" if share <= LIMIT else "FAIL"
    print(f"{verdict} SLVT share {100 * share:.1f}% (limit {100 * LIMIT:.0f}%)")
    return 0 if share <= LIMIT else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
