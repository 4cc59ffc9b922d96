#!/usr/bin/env python3
# ==============================================================================
# sim_held_valid.py    RTL whose output valid pipeline holds through reset
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--rtl", nargs="+", required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()

# The pipeline keeps its start value in reset instead of clearing, so out_valid is unknown once the reset ends.
clear = re.compile(r"\b(pipe_valid\s*<=\s*)'0\s*;")
files = list(options.rtl)
for index, name in enumerate(files):
    text = Path(name).read_text()
    if clear.search(text):
        bad = Path(options.out) / Path(name).name
        bad.parent.mkdir(parents=True, exist_ok=True)
        bad.write_text(clear.sub(r"\1pipe_valid;", text, count=1))
        files[index] = str(bad)
        break
else:
    sys.exit("no reset of pipe_valid in the RTL")

print(f"pipe_valid holds its value in reset in {bad}", file=sys.stderr)
print(f"FOUR_STATE_RTL='{' '.join(files)}'")
