#!/usr/bin/env python3
# ==============================================================================
# power_summary.py    Power, threshold and slack tables from the cell tables
# ==============================================================================
"""Usage: power_summary.py DIR [DIR_AFTER]

Reads the tables that scripts/power_table.tcl writes (CORNER_MODE.tsv) and prints RST tables: power by group at TT,
leakage at each corner, logic cells by threshold and drive, and the slack spread of the logic cells. With a second
folder, each figure is given before and after."""

import csv
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

LIMITS = Path("signoff/tnr_eco2.limits.toml")
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
GROUPS = ["clock", "register", "logic", "hold", "port", "synchronizer", "tie", "sram"]
GROUP_NAMES = {
    "clock": "clock tree buffers and gates",
    "register": "registers (clock pins and internals)",
    "logic": "combinational logic",
    "hold": "hold buffers",
    "port": "port drivers",
    "synchronizer": "synchronizer stages",
    "tie": "tie cells",
    "sram": "SRAMs, Liberty",
}
REACHABLE = {"logic", "hold"}
MASTER = re.compile(r"^(?P<function>.+?)(?P<drive>x[0-9p]+f?)_ASAP7_75t_(?P<vt>R|L|SL)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
SETUP_BINS = [(None, 47.3), (47.3, 60), (60, 100), (100, 200), (200, 400), (400, None)]
HOLD_BINS = [(None, 10), (10, 20), (20, 50), (50, 100), (100, None)]


def read(folder, corner, mode):
    path = Path(folder) / f"{corner}_{mode}.tsv"
    if not path.exists():
        sys.exit(f"FAIL no table {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL empty table {path}")
    return rows


def stated_sram_mw():
    limits = tomllib.loads(LIMITS.read_text())
    return limits["power"]["macro_mw"]


def table(title, header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    out += [rule, ""]
    print("\n".join(out))


def bins_of(values, bins):
    counts = []
    for low, high in bins:
        counts.append(sum(1 for value in values
                          if (low is None or value >= low) and (high is None or value < high)))
    return counts


def bin_label(low, high):
    if low is None:
        return f"below {high:g}"
    if high is None:
        return f"{low:g} and more"
    return f"{low:g} to {high:g}"


def summarize(folder):
    figures = {}
    typical = read(folder, "TT", "func")
    stated = stated_sram_mw()
    srams = Counter(row["master"] for row in typical if row["group"] == "sram")
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for row in typical:
        entry = sums[row["group"]]
        entry[0] += 1
        entry[1] += float(row["internal_w"]) * 1e3
        entry[2] += float(row["switching_w"]) * 1e3
        entry[3] += float(row["leakage_w"]) * 1e3
    figures["groups"] = dict(sums)
    figures["stated"] = sum(stated.get(master, 0.0) * count for master, count in srams.items())
    figures["total"] = sum(sum(entry[1:]) for entry in sums.values()) + figures["stated"]

    for corner in CORNERS:
        rows = read(folder, corner, "func")
        leak = defaultdict(float)
        for row in rows:
            leak[row["group"]] += float(row["leakage_w"]) * 1e3
        figures[f"leak_{corner}"] = dict(leak)

    logic = [row for row in typical if row["group"] in REACHABLE]
    vts = Counter()
    drives = Counter()
    for row in logic:
        match = MASTER.match(row["master"])
        if not match:
            sys.exit(f"FAIL unparsed master {row['master']}")
        vts[VT_NAMES[match["vt"]]] += 1
        drives[match["drive"]] += 1
    figures["vts"] = vts
    figures["drives"] = drives
    figures["cells"] = len(typical)
    figures["slvt_all"] = sum(1 for row in typical if row["master"].endswith("_SL"))

    names = {row["instance"] for row in logic}
    for corner in CORNERS:
        for mode in MODES:
            rows = [row for row in read(folder, corner, mode) if row["instance"] in names]
            figures[f"hold_{corner}_{mode}"] = [float(row["hold_ps"]) for row in rows]
            figures[f"setup_{corner}_{mode}"] = [float(row["setup_ps"]) for row in rows]
    return figures


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    runs = [summarize(folder) for folder in sys.argv[1:]]
    labels = ["cells"] if len(runs) == 1 else ["before", "after"]

    lines = []
    for group in GROUPS:
        for index, run in enumerate(runs):
            count, internal, switching, leakage = run["groups"].get(group, [0, 0.0, 0.0, 0.0])
            total = internal + switching + leakage
            lines.append([GROUP_NAMES[group] if index == 0 else "", labels[index] if len(runs) > 1 else "", count,
                          f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.4f}", f"{total:.3f}",
                          f"{100 * total / run['total']:.1f}"])
    for index, run in enumerate(runs):
        lines.append(["SRAMs, stated in the limits" if index == 0 else "", labels[index] if len(runs) > 1 else "",
                      "", "", "", "", f"{run['stated']:.3f}", f"{100 * run['stated'] / run['total']:.1f}"])
    for index, run in enumerate(runs):
        lines.append(["total" if index == 0 else "", labels[index] if len(runs) > 1 else "", run["cells"], "", "", "",
                      f"{run['total']:.3f}", "100.0"])
    table("Power at TT on the workload, mW", ["group", "", "cells", "internal", "switching", "leakage", "total", "%"],
          lines)

    lines = []
    for group in GROUPS + ["all"]:
        for index, run in enumerate(runs):
            values = []
            for corner in CORNERS:
                leak = run[f"leak_{corner}"]
                values.append(sum(leak.values()) if group == "all" else leak.get(group, 0.0))
            lines.append([GROUP_NAMES.get(group, "all cells") if index == 0 else "",
                          labels[index] if len(runs) > 1 else ""] + [f"{1e3 * value:.1f}" for value in values])
    table("Leakage by corner, uW", ["group", ""] + CORNERS, lines)

    lines = []
    for vt in ["SLVT", "LVT", "RVT"]:
        lines.append([vt] + [run["vts"][vt] for run in runs])
    drives = sorted({drive for run in runs for drive in run["drives"]},
                    key=lambda drive: float(drive[1:].rstrip("f").replace("p", ".")))
    for drive in drives:
        lines.append([drive] + [run["drives"][drive] for run in runs])
    lines.append(["SLVT share of all cells"] + [f"{100 * run['slvt_all'] / run['cells']:.1f}%" for run in runs])
    table("Logic and hold cells by threshold and drive", ["class"] + labels, lines)

    lines = []
    for low, high in SETUP_BINS:
        index = SETUP_BINS.index((low, high))
        lines.append([bin_label(low, high)] + [bins_of(run["setup_SS_func"], SETUP_BINS)[index] for run in runs])
    table("Setup slack of the logic and hold cells at SS in func, ps", ["slack"] + labels, lines)

    header = ["slack"] + [f"{corner} {mode}" + (f" {label}" if len(runs) > 1 else "")
                          for corner in CORNERS for mode in MODES for label in labels]
    lines = []
    for index, (low, high) in enumerate(HOLD_BINS):
        lines.append([bin_label(low, high)] + [bins_of(run[f"hold_{corner}_{mode}"], HOLD_BINS)[index]
                                               for corner in CORNERS for mode in MODES for run in runs])
    lines.append(["worst"] + [f"{min(run[f'hold_{corner}_{mode}']):.1f}"
                              for corner in CORNERS for mode in MODES for run in runs])
    table("Hold slack of the logic and hold cells, ps", header, lines)


if __name__ == "__main__":
    main()
