#!/usr/bin/env python3
# ==============================================================================
# sim_lost_reset.py    Netlist whose pready register loses its reset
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

# The register's data input is taken from its own inverted output, so it toggles from unknown to unknown.
match = re.search(r"^\s*SDF\w+\s+(\S*pready_q\S*)\s*\(([^;]*)\);", text, re.M)
output = match and re.search(r"\.QN\(([^()]*)\)", match.group(2))
data = match and re.search(r"\.D\(([^()]*)\)", match.group(2))
if not (output and data):
    sys.exit("no pready register")

pins = match.group(2).replace(data.group(0), f".D({output.group(1)})")
bad = Path(options.out) / "tnr.v"
bad.parent.mkdir(parents=True, exist_ok=True)
bad.write_text(text[:match.start(2)] + pins + text[match.end(2):])
print(f"fed {match.group(1)} from its own output", file=sys.stderr)
print(f"NETLIST={bad}")
