#!/usr/bin/env python3
# ==============================================================================
# handoff_spoiled.py    Bad hand-off set: six views spoiled in a copy
# ==============================================================================
"""Writes a copy of a hand-off folder in which the LEF has lost pin in_pixel[5], the TT model calls pready
pready_n, the FF parasitics have lost one net with loads, the shift SDC constrains a port that does not exist, the
func SDC has lost the output delays of out_data[7], and the GDS holds a stray empty top cell. The other views are
linked to the good ones. Needs a Python with the klayout module.

Usage: handoff_spoiled.py GOOD_FOLDER BAD_FOLDER
"""

import os
import re
import sys

import klayout.db as db

VIEWS = ["tnr.gds", "tnr.lef", "tnr.v", "tnr_SS.lib", "tnr_TT.lib", "tnr_FF.lib", "tnr_SS.spef", "tnr_TT.spef",
         "tnr_FF.spef", "tnr_func.sdc", "tnr_shift.sdc"]


def spoil(good, bad, name, change):
    with open(os.path.join(good, name)) as source:
        text = source.read()
    spoiled, note = change(text)
    if spoiled == text:
        raise SystemExit(f"{name}: nothing to spoil")
    with open(os.path.join(bad, name), "w") as target:
        target.write(spoiled)
    print(f"{name}: {note}")


def drop_pin(text):
    return re.sub(r"^  PIN in_pixel\[5\]\n.*?^  END in_pixel\[5\]\n", "", text, flags=re.M | re.S), \
        "pin in_pixel[5] dropped"


def rename_pin(text):
    return text.replace('pin("pready")', 'pin("pready_n")', 1), "pin pready renamed pready_n"


# The first net that joins two cell pins and no port
def cut_net(text):
    for found in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, flags=re.M | re.S):
        block = found.group(0)
        if len(re.findall(r"^\*I ", block, flags=re.M)) >= 2 and not re.search(r"^\*P ", block, flags=re.M):
            return text[:found.start()] + text[found.end():], f"net {found.group(1)} cut"
    return text, "no net to cut"


def stray_port(text):
    return text + "set_input_delay 100 -clock [get_clocks {clk}] [get_ports {scan_enable}]\n", \
        "input delay on scan_enable, which does not exist"


def lost_output_delay(text):
    return re.sub(r"^set_output_delay .*\[get_ports \{out_data\[7\]\}\]\n", "", text, flags=re.M), \
        "output delays of out_data[7] dropped"


def main(good, bad):
    os.makedirs(bad)
    spoil(good, bad, "tnr.lef", drop_pin)
    spoil(good, bad, "tnr_TT.lib", rename_pin)
    spoil(good, bad, "tnr_FF.spef", cut_net)
    spoil(good, bad, "tnr_shift.sdc", stray_port)
    spoil(good, bad, "tnr_func.sdc", lost_output_delay)

    layout = db.Layout()
    layout.read(os.path.join(good, "tnr.gds"))
    layout.create_cell("tnr_stale")
    layout.write(os.path.join(bad, "tnr.gds"))
    print("tnr.gds: empty top cell tnr_stale added")

    for name in VIEWS:
        if not os.path.exists(os.path.join(bad, name)):
            os.symlink(os.path.abspath(os.path.join(good, name)), os.path.join(bad, name))
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
