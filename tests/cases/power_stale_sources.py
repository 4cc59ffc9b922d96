#!/usr/bin/env python3
# ==============================================================================
# power_stale_sources.py    Bad feed points: block left from a smaller outline
# ==============================================================================
"""Writes a copy of a sign-off configuration whose feed points were generated for an outline one M8 pitch lower and
one M7 pitch narrower than the given power grid.

Usage: power_stale_sources.py LAYOUT.def CONFIG.toml STALE.toml
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import power_sources  # noqa: E402


def main(layout, config, stale):
    units, die, straps = power_sources.read_layout(layout)
    left, bottom, right, top = die
    columns = sorted(x for x, _, _ in straps["VDD"])
    right -= columns[1] - columns[0]
    top -= round(power_sources.M8_PITCH * units)
    smaller = {net: [(x, low, min(high, top)) for x, low, high in found if x < right]
               for net, found in straps.items()}
    points = power_sources.feed_points(units, [left, bottom, right, top], smaller)

    with open(config) as source:
        head, _, tail = power_sources.split_config(source.read())
    with open(stale, "w") as target:
        target.write(head + power_sources.block_text(points, units) + tail)


if __name__ == "__main__":
    main(*sys.argv[1:])
