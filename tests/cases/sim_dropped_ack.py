#!/usr/bin/env python3
# ==============================================================================
# sim_dropped_ack.py    Commit acknowledge that drops with the APB reset
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", nargs="+", required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()

# The acknowledge takes the gated request alone, so it falls whenever the presetn synchronizer in clk reads low and
# rises again on a request that is still up.
held = re.compile(r"\b(ack_q\s*<=\s*req_open)\s*\|\s*\(\s*ack_q\s*&\s*req_sync\s*\)\s*;")
files = list(options.rtl)
for index, name in enumerate(files):
    if Path(name).name != "tnr_cfg_sync.sv":
        continue
    text = Path(name).read_text()
    if not held.search(text):
        sys.exit(f"no held acknowledge in {name}")
    bad = Path(options.out) / Path(name).name
    bad.parent.mkdir(parents=True, exist_ok=True)
    bad.write_text(held.sub(r"\1;", text, count=1))
    files[index] = str(bad)
    break
else:
    sys.exit("no tnr_cfg_sync.sv among the RTL files")

print(f"the acknowledge drops with presetn in {bad}", file=sys.stderr)
print(" ".join(files))
