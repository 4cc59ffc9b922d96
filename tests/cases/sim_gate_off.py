#!/usr/bin/env python3
# ==============================================================================
# sim_gate_off.py    Netlist with a clock gate deaf to scan enable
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

# The first clock gate's test enable is tied low, so its flops shift only where the functional enable happens to be set.
match = re.search(r"^\s*ICG\w+\s+(\S+)\s*\(([^;]*)\);", text, re.M)
scan_enable = match and re.search(r"\.SE\(([^()]*)\)", match.group(2))
if not scan_enable:
    sys.exit("no clock gate with a test enable")

pins = match.group(2).replace(scan_enable.group(0), ".SE(1'b0)")
bad = Path(options.out) / "tnr.v"
bad.parent.mkdir(parents=True, exist_ok=True)
bad.write_text(text[:match.start(2)] + pins + text[match.end(2):])
print(f"tied the test enable of {match.group(1)} low", file=sys.stderr)
print(f"NETLIST={bad}")
