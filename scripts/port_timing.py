#!/usr/bin/env python3
# ==============================================================================
# port_timing.py    Port timing of the models against the routed layout
# ==============================================================================
"""Times the ports of the Liberty models in a top and of the routed layout with its parasitics, one corner a
session, and prints the worst bit of each interface as an RST table with the difference of the two.

Usage: port_timing.py HANDOFF_FOLDER ROUTED_DEF WORK
OPENROAD_RUN and the kit's views come from the environment, as the Makefile exports them.
"""

import collections
import concurrent.futures
import datetime
import hashlib
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(__file__))
import handoff_check  # noqa: E402

CORNERS = ["SS", "TT", "FF"]
SOURCES = ["model", "layout"]
GROUPS = [("block_input", "Block input"), ("window_refill", "Window refill"), ("history_refill", "History refill"),
          ("output", "Output"), ("apb", "APB"), ("test", "Test")]
KINDS = [("setup", "setup"), ("hold", "hold"), ("output_max", "clock to output, max"),
         ("output_min", "clock to output, min")]
FIGURE = re.compile(r"^figure (\w+) (\w+) (\w+) (\w+) (-?[\d.]+)$")


def run(source, corner, folder, routed, work):
    log = os.path.join(work, f"port_timing_{source}_{corner}.log")
    env = dict(os.environ, PORT_SOURCE=source, VIEW_CORNER=corner, HANDOFF_DIR=folder, WORK_DIR=work,
               ROUTED_DEF=routed, SPEF=os.path.join(folder, f"tnr_{corner}.spef"))
    with open(log, "w") as output:
        command = f"{os.environ['OPENROAD_RUN']} scripts/port_timing.tcl"
        try:
            status = subprocess.run(command, shell=True, env=env, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=handoff_check.TIME_OUT).returncode
        except subprocess.TimeoutExpired:
            status = f"time-out after {handoff_check.TIME_OUT} s"
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()

    problems = [f"exit {status}"] if status else []
    refused = collections.Counter()
    for line in lines:
        found = handoff_check.MESSAGE.search(line)
        if found:
            kind, code, text = found.groups()
            rule = handoff_check.ACCEPTED.get(code)
            if not (kind == "WARNING" and rule and rule[0].search(text)):
                refused[f"{kind.lower()} {code}: {text}"] += 1
    problems += [f"{count} x {message}" for message, count in refused.items()]
    if not any(line.startswith(f"port timing {source} {corner}:") for line in lines):
        problems.append("no closing line")
    figures = {}
    for line in lines:
        found = FIGURE.match(line)
        if found:
            figures[found.group(3), found.group(4)] = float(found.group(5))
    return source, corner, figures, problems, log


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(figures):
    header = ["Interface", "Figure"]
    header += [f"{corner} {part}" for corner in CORNERS for part in ("model", "layout", "diff")]
    rows = []
    for group, group_name in GROUPS:
        for kind, kind_name in KINDS:
            if not any((group, kind) in figures[source, corner] for source in SOURCES for corner in CORNERS):
                continue
            row = [group_name, kind_name]
            for corner in CORNERS:
                model = figures["model", corner].get((group, kind))
                layout = figures["layout", corner].get((group, kind))
                row += [f"{model:.1f}" if model is not None else "-", f"{layout:.1f}" if layout is not None else "-",
                        f"{model - layout:+.1f}" if model is not None and layout is not None else "-"]
            rows.append(row)
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    text.append(rule)
    return "\n".join(text)


def main(folder, routed, work):
    os.makedirs(work, exist_ok=True)
    jobs = [(source, corner) for corner in CORNERS for source in SOURCES]
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda job: run(*job, folder, routed, work), jobs))

    figures = {}
    failed = False
    for source, corner, found, problems, log in results:
        figures[source, corner] = found
        if problems or not found:
            failed = True
            print(f"FAIL {source} {corner}: {'; '.join(problems) or 'no figures'}, log in {log}")
    if failed:
        return 1

    commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], capture_output=True,
                            text=True).stdout.strip() or "unknown"
    today = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d")
    print(f"The port timing below was read on {today} from the final layout {routed} (DEF sha256 "
          f"{sha256(routed)[:12]}), with the parasitics and Liberty models of the hand-off set in {folder}, at "
          f"commit {commit}, by scripts/port_timing.py. Times are in ps and count from the clock edge at the clk or "
          f"pclk port, with a BUFx4_ASAP7_75t_R driving every input and 5 fF on every output, propagated clocks, and "
          f"neither uncertainty nor derate added. Setup and hold are the worst required times over the inputs of an "
          f"interface, clock to output the latest and earliest over its outputs, and the difference is the model's "
          f"figure less the layout's.")
    print()
    print(table(figures))
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
