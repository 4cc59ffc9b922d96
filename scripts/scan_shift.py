#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py    Scan chains of a netlist and its simulation sources
# ==============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Kit cell models
# ------------------------------------------------------------------------------

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)\b")
GATES = {
    "buf":  lambda values: values[0],
    "not":  lambda values: 1 - values[0],
    "and":  lambda values: int(all(values)),
    "or":   lambda values: int(any(values)),
    "nand": lambda values: 1 - int(all(values)),
    "nor":  lambda values: 1 - int(any(values)),
    "xor":  lambda values: sum(values) % 2,
    "xnor": lambda values: 1 - sum(values) % 2,
}


class Cell:
    def __init__(self, outputs, inputs, gates):
        self.outputs = outputs
        self.inputs = inputs
        self.polarity = None
        if len(outputs) == 1 and len(inputs) == 1:
            self.polarity = single_input_polarity(outputs[0], inputs[0], gates)


def single_input_polarity(output, input_pin, gates):
    """0 for a buffer, 1 for an inverter, None for anything else"""
    results = []
    for value in (0, 1):
        nets = {input_pin: value, "1'b0": 0, "1'b1": 1}
        for _ in range(len(gates) + 1):
            for kind, pins in gates:
                if all(pin in nets for pin in pins[1:]):
                    nets[pins[0]] = GATES[kind]([nets[pin] for pin in pins[1:]])
        results.append(nets.get(output))
    if results == [0, 1]:
        return 0
    if results == [1, 0]:
        return 1
    return None


def port_names(text):
    return [name.strip() for name in text.split(",") if name.strip()]


def read_models(paths):
    cells = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:(?:wire|reg|logic|signed)\s+)*(?:\[[^\]]*\]\s*)?"
                             r"((?:[A-Za-z_]\w*)(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")
    gate = re.compile(r"^\s*(buf|not|and|or|nand|nor|xor|xnor)\s*\(([^)]*)\)\s*;", re.M)
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
            outputs, inputs = [], []
            for direction, names in declaration.findall(body):
                (outputs if direction == "output" else inputs).extend(port_names(names))
            gates = [(kind, port_names(pins)) for kind, pins in gate.findall(body)]
            cells[name] = Cell(outputs, inputs, gates)
    return cells


def cell_for(cells, master):
    """A model by name, or the RVT model standing in for an LVT or SLVT twin"""
    if master in cells:
        return cells[master]
    return cells.get(VT_SUFFIX.sub("_ASAP7_75t_R", master))


def kit_models(model_folder):
    """The kit's RVT models, without the flop models that stand in for them in another simulator"""
    sources = sorted(str(path) for path in Path(model_folder).glob("*.v") if path.name != "dff.v")
    if not sources:
        sys.exit(f"no cell models in {model_folder}")
    return sources


def write_models(model_folder, masters, out_folder):
    """The kit's RVT models as they are, and copies renamed for each other threshold voltage the netlist uses"""
    sources = kit_models(model_folder)
    flavours = {match.group(1) for match in map(VT_SUFFIX.search, masters) if match}
    files = list(sources)
    for flavour in sorted(flavours - {"R"}):
        for source in sources:
            copy = Path(out_folder) / f"{Path(source).stem}_as_{flavour}.v"
            text = Path(source).read_text()
            copy.write_text(VT_SUFFIX.sub(f"_ASAP7_75t_{flavour}", text))
            files.append(str(copy))
    return files


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.read(path)

    def read(self, path):
        tokens = [token for token in TOKEN.findall(Path(path).read_text()) if not token.startswith(("//", "/*"))]
        statements, current = [], []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            elif token == "endmodule":
                current = []
            else:
                current.append(token)
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head in ("input", "output", "inout"):
                self.declare(statement)
            elif head == "assign":
                sys.exit(f"{path}: assign statements are not read ({' '.join(statement[:6])} ...)")
            elif head not in KEYWORDS:
                self.instance(statement)

    def declare(self, statement):
        direction, rest = statement[0], statement[1:]
        width = 1
        if rest and rest[0] == "[":
            close = rest.index("]")
            high, low = int(rest[1]), int(rest[3])
            width = abs(high - low) + 1
            rest = rest[close + 1:]
        for name in rest:
            if name != ",":
                self.ports[name.lstrip("\\")] = (direction, width)

    def instance(self, statement):
        master, name = statement[0], statement[1].lstrip("\\")
        pins, index = {}, 3
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                close = statement.index(")", index + 3)
                pins.update(pin_nets(pin, statement[index + 3:close]))
                index = close + 1
            else:
                index += 1
        self.instances[name] = (master, pins)


def net_name(tokens):
    if not tokens or "'" in tokens[0]:
        return None
    name = tokens[0].lstrip("\\")
    if len(tokens) == 4 and tokens[1] == "[":
        name += f"[{tokens[2]}]"
    return name


def pin_nets(pin, tokens):
    """Nets of a pin, one a bit where a bus pin takes a concatenation (most significant bit first)"""
    if not tokens or tokens[0] != "{":
        net = net_name(tokens)
        return {pin: net} if net else {}
    elements, current = [], []
    for token in tokens[1:]:
        if token in (",", "}"):
            elements.append(current)
            current = []
        else:
            current.append(token)
    nets = {}
    for bit, element in zip(range(len(elements) - 1, -1, -1), elements):
        net = net_name(element)
        if net:
            nets[f"{pin}[{bit}]"] = net
    return nets


def connect(netlist, cells):
    missing = set()
    for name, (master, pins) in netlist.instances.items():
        cell = cell_for(cells, master)
        if cell is None:
            missing.add(master)
            continue
        for pin, net in pins.items():
            if pin.split("[")[0] in cell.outputs:
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))
    if missing:
        sys.exit(f"no model for {len(missing)} cells: {' '.join(sorted(missing)[:8])}")


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def is_scan_flop(cell):
    return cell is not None and "SI" in cell.inputs and len(cell.outputs) == 1


def targets(netlist, cells, net, port):
    """Scan inputs and the scan output reached from a net through buffers and inverters, with their inversions"""
    found, nets, seen = [], [(net, 0)], set()
    while nets:
        net, inversions = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            found.append((port, inversions))
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[name]
            cell = cell_for(cells, master)
            if pin == "SI" and is_scan_flop(cell):
                found.append((name, inversions))
            elif cell.polarity is not None and cell.outputs[0] in pins:
                nets.append((pins[cell.outputs[0]], inversions + cell.polarity))
    return found


def clock_root(netlist, cells, flop):
    """Clock port of a flop, back through buffers, inverters and clock gates"""
    master, pins = netlist.instances[flop]
    net = pins.get("CLK")
    for _ in range(1000):
        if net is None:
            return None
        if net in netlist.ports:
            return net
        if net not in netlist.drivers:
            return None
        name, _pin = netlist.drivers[net]
        master, pins = netlist.instances[name]
        cell = cell_for(cells, master)
        if cell.polarity is not None:
            net = pins.get(cell.inputs[0])
        elif "CLK" in cell.inputs:
            net = pins.get("CLK")
        else:
            return None
    return None


def trace(netlist, cells, index, scan_in, scan_out, clocks):
    port_in, port_out = f"{scan_in}[{index}]", f"{scan_out}[{index}]"
    chain, inversions, net, seen = [], 0, port_in, set()
    while True:
        found = targets(netlist, cells, net, port_out)
        if len(found) != 1:
            where = chain[-1] if chain else port_in
            what = "reaches no scan input" if not found else f"reaches {len(found)} scan inputs"
            return None, f"chain {index}: {where} {what} after {len(chain)} flops"
        target, hops = found[0]
        inversions += hops
        if target == port_out:
            break
        if target in seen:
            return None, f"chain {index}: loops back to {target}"
        seen.add(target)
        chain.append(target)
        master, pins = netlist.instances[target]
        output = cell_for(cells, master).outputs[0]
        inversions += output == "QN"
        net = pins.get(output)

    roots = sorted({str(clock_root(netlist, cells, flop)) for flop in chain})
    if len(roots) != 1 or roots[0] not in clocks:
        return None, f"chain {index}: clocked from {' and '.join(roots)}"
    return {"index": index, "flops": chain, "inversions": inversions, "clock": roots[0]}, None


# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

def write_package(path, chains, clocks):
    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lengths = array(len(chain["flops"]) for chain in chains)
    inverted = array(chain["inversions"] % 2 for chain in chains)
    clock = array(clocks.index(chain["clock"]) for chain in chains)
    Path(path).write_text(
        "// Generated by scripts/scan_shift.py from the netlist's traced chains\n"
        "package tnr_scan_chains;\n"
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int LENGTH [CHAINS] = {lengths};\n"
        f"  localparam bit INVERTED [CHAINS] = {inverted};\n"
        f"  localparam int CLOCK [CHAINS] = {clock};\n"
        "endpackage\n")


def write_list(path, files):
    Path(path).write_text("".join(f"{os.path.abspath(name)}\n" for name in files))


def prepare_netlist(netlist_path, model_folder, out_folder):
    """Reads a netlist with the kit's models and returns it with the model files a simulation needs"""
    Path(out_folder).mkdir(parents=True, exist_ok=True)
    netlist = Netlist(netlist_path)
    masters = {master for master, _ in netlist.instances.values()}
    models = write_models(model_folder, masters, out_folder)
    return netlist, models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    if not Path(options.netlist).is_file():
        sys.exit(f"no netlist {options.netlist}")
    netlist, models = prepare_netlist(options.netlist, options.models, options.out)
    cells = read_models(models + options.macros)
    connect(netlist, cells)

    widths = [netlist.ports.get(port, (None, 0))[1] for port in (options.scan_in, options.scan_out)]
    if widths[0] == 0 or widths[0] != widths[1]:
        sys.exit(f"scan ports {options.scan_in} and {options.scan_out} are {widths[0]} and {widths[1]} bits wide")

    # Trace every chain
    chains, failures = [], []
    for index in range(widths[0]):
        chain, failure = trace(netlist, cells, index, options.scan_in, options.scan_out, options.clocks)
        if failure:
            failures.append(failure)
        else:
            chains.append(chain)

    scan_flops = sum(is_scan_flop(cell_for(cells, master)) for master, _ in netlist.instances.values())
    print(f"{'chain':>5}  {'clock':<6} {'flops':>5}  {'inverting hops':>14}  polarity")
    for chain in chains:
        polarity = "inverted" if chain["inversions"] % 2 else "true"
        print(f"{chain['index']:>5}  {chain['clock']:<6} {len(chain['flops']):>5}  {chain['inversions']:>14}  {polarity}")
    print(f"traced {len(chains)} of {widths[0]} chains, {sum(len(chain['flops']) for chain in chains)} "
          f"of {scan_flops} scan flops")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)

    # Sources of the simulation
    package = Path(options.out) / "tnr_scan_chains.sv"
    write_package(package, chains, options.clocks)
    write_list(Path(options.out) / "sources.f", models + options.macros + [options.netlist, package, options.bench])


if __name__ == "__main__":
    main()
