#!/usr/bin/env python3
# ==============================================================================
# four_state.py    Source lists of the four-state runs
# ==============================================================================

import argparse
import sys
from pathlib import Path

from scan_shift import connect, kit_models, prepare_netlist, read_models, write_list


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, macro models included")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    for name in [options.netlist, options.bench] + options.rtl + options.macros:
        if not Path(name).is_file():
            sys.exit(f"no file {name}")

    # Every model must be found before the run, since the simulator would leave a missing cell as an error or a box
    netlist, models = prepare_netlist(options.netlist, options.models, options.out)
    connect(netlist, read_models(models + options.macros))

    # The RTL instantiates the kit's clock gate, so it reads the RVT models too.
    write_list(Path(options.out) / "rtl.f", kit_models(options.models) + options.rtl + [options.bench])
    write_list(Path(options.out) / "netlist.f", models + options.macros + [options.netlist, options.bench])
    print(f"four-state sources: {len(options.rtl)} RTL files, netlist of {len(netlist.instances)} instances")


if __name__ == "__main__":
    main()
