#!/usr/bin/env python3
# ==============================================================================
# sim_cut_link.py    Netlist with one scan chain link cut
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--rtl", nargs="*", default=[])
parser.add_argument("--out", required=True)
options = parser.parse_args()

text = Path(options.netlist).read_text()

# First scan flop fed by another flop, not by a scan input port
for match in re.finditer(r"^\s*SDF\w+\s+(\S+)\s*\(([^;]*)\);", text, re.M):
    scan_input = re.search(r"\.SI\(([^()]*)\)", match.group(2))
    if scan_input and not scan_input.group(1).strip().startswith("scan_in"):
        break
else:
    sys.exit("no scan flop to cut")

pins = match.group(2).replace(scan_input.group(0), ".SI(1'b0)")
bad = Path(options.out) / "tnr.v"
bad.parent.mkdir(parents=True, exist_ok=True)
bad.write_text(text[:match.start(2)] + pins + text[match.end(2):])
print(f"cut the scan input of {match.group(1)}", file=sys.stderr)
print(f"NETLIST={bad}")
