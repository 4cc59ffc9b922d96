#!/usr/bin/env python3
# ==============================================================================
# handoff_check.py    Read-back of every view of the hand-off set
# ==============================================================================
"""Runs the read-back sessions on a hand-off folder, two at a time, and judges each by its exit status, its FAIL
lines, its closing line and the warnings and errors in its log.

Usage: handoff_check.py FOLDER WORK
OPENROAD_RUN, PYTHON_EXE and the kit's views come from the environment, as the Makefile exports them.
"""

import collections
import concurrent.futures
import os
import re
import subprocess
import sys

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
TIME_OUT = 1800
KIT_LIBS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")

# Warnings let through, each only where its message matches. The kit's SIMPLE libraries give a few cells a timing
# group on an output pin, which the timer drops; fillers and taps have a layout but no timing model.
ACCEPTED = {
    "STA-1212": (re.compile(re.escape(KIT_LIBS) + r"/asap7sc7p5t_SIMPLE_\w+\.lib\.gz line \d+, "
                            r"timing group from output port"),
                 "timing group on an output pin in the kit's Liberty"),
    "ORD-2011": (re.compile(r"LEF master (FILLER|TAPCELL)\w* has no liberty cell"),
                 "filler or tap cell without a timing model"),
}
MESSAGE = re.compile(r"\[(WARNING|ERROR) ([A-Z]+-\d+)\]\s*(.*)")


def sessions(folder, work):
    openroad = os.environ["OPENROAD_RUN"]
    python = os.environ.get("PYTHON_EXE", "python3")
    found = []
    for corner in CORNERS:
        found.append((f"netlist {corner}", f"{openroad} scripts/handoff_netlist.tcl", {"VIEW_CORNER": corner},
                      rf"^netlist check {corner}: \d+ failed"))
    for mode in MODES:
        found.append((f"constraints {mode}", f"{openroad} scripts/handoff_constraints.tcl", {"VIEW_MODE": mode},
                      rf"^constraints check {mode}: \d+ failed"))
    for corner in CORNERS:
        found.append((f"macro {corner}", f"{openroad} scripts/handoff_macro.tcl", {"VIEW_CORNER": corner},
                      rf"^macro check {corner}: \d+ failed"))
    found.append(("gds", f"{python} scripts/handoff_gds.py {folder}/tnr.gds {folder}/tnr.lef", {},
                  r"^gds check: \d+ failed"))
    return found


def run(session, folder, work):
    name, command, settings, closing = session
    log = os.path.join(work, name.replace(" ", "_") + ".log")
    env = dict(os.environ, HANDOFF_DIR=folder, WORK_DIR=work, **settings)
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, shell=True, env=env, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIME_OUT).returncode
        except subprocess.TimeoutExpired:
            status = f"time-out after {TIME_OUT} s"
    return judge(name, log, status, closing)


def judge(name, log, status, closing):
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    report = [line for line in lines if re.match(r"(ok|FAIL|info) ", line)]
    faults = [line for line in report if line.startswith("FAIL")]

    accepted = collections.Counter()
    refused = collections.Counter()
    examples = {}
    for line in lines:
        found = MESSAGE.search(line)
        if not found:
            continue
        kind, code, text = found.groups()
        rule = ACCEPTED.get(code)
        if kind == "WARNING" and rule and rule[0].search(text):
            accepted[code] += 1
        else:
            refused[f"{kind.lower()} {code}"] += 1
            examples.setdefault(f"{kind.lower()} {code}", text)

    problems = []
    if status != 0:
        problems.append(f"exit {status}")
    if faults:
        problems.append(f"{len(faults)} FAIL lines")
    if not any(re.match(closing, line) for line in lines):
        problems.append("no closing line")
    if refused:
        problems.append(f"{sum(refused.values())} warnings or errors not accepted")

    text = [f"== {name}"] + report
    for code, count in sorted(accepted.items()):
        text.append(f"   accepted {count} x {code}: {ACCEPTED[code][1]}")
    for code, count in sorted(refused.items()):
        text.append(f"FAIL {count} x {code}: {examples[code]}")
    if status != 0 and not faults and not refused:
        text += ["   " + line for line in lines[-10:]]
    text.append(f"   {name}: {'FAIL (' + ', '.join(problems) + ')' if problems else 'pass'}, log in {log}")
    return name, not problems, "\n".join(text)


def main(folder, work):
    os.makedirs(work, exist_ok=True)
    missing = [name for name in ["tnr.gds", "tnr.lef", "tnr.v"] + [f"tnr_{c}.lib" for c in CORNERS] +
               [f"tnr_{c}.spef" for c in CORNERS] + [f"tnr_{m}.sdc" for m in MODES]
               if not os.path.isfile(os.path.join(folder, name))]
    for name in missing:
        print(f"FAIL {name} missing from {folder}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda session: run(session, folder, work), sessions(folder, work)))
    for _, _, text in results:
        print(text)

    failed = [name for name, passed, _ in results if not passed]
    print(f"handoff check: {len(results)} sessions, {len(failed)} failed{': ' + ', '.join(failed) if failed else ''}"
          f"{f', {len(missing)} views missing' if missing else ''}")
    return 1 if failed or missing else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
