#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py  Shifts a pattern through every scan chain
# ------------------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import time

CHAIN_CLOCKS = ["dma_clk"] * 16 + ["link_clk"] * 2 + ["apb_clk"]
MACROS = ["fakeram7_64x256", "fakeram_256x64", "fakeregfile_128x64"]
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


# ------------------------------------------------------------------------------
# Gate netlist
# ------------------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, and net aliases from assigns."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith(("module", "endmodule", "input", "output", "wire", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((unescape(left), unescape(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+(?:\[\d+\])?)?\s*\)", body):
            if net:
                pins[pin] = unescape(net)
        instances[unescape(name)] = (master, pins)
    return instances, aliases


class Nets:
    """Union of nets joined by assigns, with the pins on each."""

    def __init__(self, instances, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.drivers = {}
        self.instances = instances

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def connect(self, outputs):
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.find(net)
                if pin in outputs.get(master, ()):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


# ------------------------------------------------------------------------------
# Cell models from Liberty
# ------------------------------------------------------------------------------

def liberty_expression(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^&|()']", function)
    words = []
    for token in tokens:
        operand = re.match(r"\w", token) or token == ")"
        if words and operand and token != ")" and (re.match(r"\w", words[-1]) or words[-1] == ")"):
            words.append("&")
        if token == "'":
            words.insert(len(words) - 1, "~")
            continue
        words.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
    return " ".join(words).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


def read_liberty(paths, wanted):
    """Cells in wanted as {name: {pins, outputs, ff, latch, gate}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            stack = []
            cell = None
            for line in stream:
                line = line.strip()
                group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
                if group:
                    kind, argument = group.group(1), group.group(2).strip().strip('"')
                    stack.append((kind, argument))
                    if kind == "cell":
                        cell = None
                        if argument in wanted:
                            cell = {"pins": {}, "ff": None, "latch": None, "gate": None, "table": False}
                            cells[argument] = cell
                    elif cell is not None and kind == "pin" and len(stack) == 3:
                        cell["pins"][argument] = {"direction": None, "function": None, "state": None}
                    elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                        cell[kind] = {"names": [name.strip() for name in argument.split(",")]}
                    elif cell is not None and kind == "statetable":
                        cell["table"] = True
                    continue
                # A state table closes on the line of its last row
                if line.endswith("}"):
                    for _ in range(line.count("}")):
                        if stack:
                            stack.pop()
                    continue
                if cell is None or not stack:
                    continue
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if not attribute:
                    continue
                key, value = attribute.groups()
                kind, argument = stack[-1]
                if kind == "pin" and len(stack) == 3:
                    pin = cell["pins"][argument]
                    if key in ("direction", "function"):
                        pin[key] = value
                    elif key == "state_function":
                        pin["state"] = value
                elif kind in ("ff", "latch") and len(stack) == 3:
                    cell[kind][key] = value
                elif kind == "cell" and key == "clock_gating_integrated_cell":
                    cell["gate"] = value
    return cells


def cell_model(name, cell):
    pins = cell["pins"]
    ports = []
    for pin, info in pins.items():
        if info["direction"] in ("input", "output"):
            ports.append(f"{info['direction']} wire {pin}")
    lines = [f"module {name} ({', '.join(ports)});"]

    # Sequential state
    if cell["ff"]:
        state, inverse = cell["ff"]["names"]
        clear = cell["ff"].get("clear")
        preset = cell["ff"].get("preset")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        events = [f"posedge ({liberty_expression(cell['ff']['clocked_on'])})"]
        body = f"{state} <= {liberty_expression(cell['ff']['next_state'])};"
        if preset:
            lines.append(f"  wire preset_active = {liberty_expression(preset)};")
            events.append("posedge preset_active")
            body = f"if (preset_active) {state} <= 1'b1; else {body}"
        if clear:
            lines.append(f"  wire clear_active = {liberty_expression(clear)};")
            events.append("posedge clear_active")
            body = f"if (clear_active) {state} <= 1'b0; else {body}"
        lines.append(f"  always @({' or '.join(events)}) {body}")
    elif cell["latch"]:
        state, inverse = cell["latch"]["names"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always_latch if ({liberty_expression(cell['latch']['enable'])}) "
                     f"{state} = {liberty_expression(cell['latch']['data_in'])};")
    elif cell["table"]:
        # Only the kit's clock gates use a state table, a latch open while the clock is low
        if cell["gate"] != "latch_posedge_precontrol":
            raise ValueError(f"{name} has a state table that is not a clock gate")
        lines.append("  reg IQ;")
        lines.append("  always_latch if (!CLK) IQ = ENA | SE;")

    # Outputs
    for pin, info in pins.items():
        if info["direction"] != "output":
            continue
        function = info["function"] or info["state"]
        if function is None:
            raise ValueError(f"{name}/{pin} has no function in Liberty")
        lines.append(f"  assign {pin} = {liberty_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(path, instances, liberty_paths):
    masters = {}
    for master, pins in instances.values():
        masters.setdefault(master, set()).update(pins)
    wanted = set(masters) - set(MACROS)
    cells = read_liberty(liberty_paths, wanted)
    models = []
    for master in sorted(wanted):
        if master in cells:
            models.append(cell_model(master, cells[master]))
        elif not masters[master]:
            models.append(f"module {master} ();\nendmodule")
        else:
            raise ValueError(f"{master} is connected but has no Liberty model")
    with open(path, "w") as stream:
        stream.write("\n\n".join(models) + "\n")
    outputs = {}
    for master, cell in cells.items():
        outputs[master] = {pin for pin, info in cell["pins"].items() if info["direction"] == "output"}
    outputs["fakeram7_64x256"] = {"rd_out"}
    outputs["fakeram_256x64"] = {"rd_out"}
    outputs["fakeregfile_128x64"] = {"rdata_out"}
    return cells, outputs


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

def single_input(cell):
    """The input pin and inversion of a buffer or inverter, else None."""
    if not cell or cell["ff"] or cell["latch"] or cell["table"]:
        return None
    inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
    outputs = [info["function"] for info in cell["pins"].values() if info["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = (outputs[0] or "").replace(" ", "").strip("()")
    if function == inputs[0]:
        return inputs[0], 0
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
        return inputs[0], 1
    return None


def clock_root(nets, cells, net):
    """The undriven net behind a clock pin, through buffers, inverters and clock gates."""
    for _ in range(200):
        net = nets.find(net)
        if net not in nets.drivers:
            return net
        name, _pin = nets.drivers[net]
        master, pins = nets.instances[name]
        cell = cells.get(master)
        through = single_input(cell)
        if through:
            net = pins.get(through[0])
        elif cell and cell["table"]:
            net = pins.get("CLK")
        else:
            return None
        if net is None:
            return None
    return None


def evaluate(function, values):
    expression = liberty_expression(function).replace("1'b0", "0").replace("1'b1", "1")
    return eval(expression, {"__builtins__": {}}, dict(values)) & 1


def shift_inversion(cell, output):
    """1 when the output after a shift edge is the inverse of SI."""
    state, inverse = cell["ff"]["names"]
    results = []
    for scan_input in (0, 1):
        for data in (0, 1):
            value = evaluate(cell["ff"]["next_state"], {"D": data, "SE": 1, "SI": scan_input})
            results.append(evaluate(cell["pins"][output]["function"], {state: value, inverse: 1 - value}) ^ scan_input)
    if len(set(results)) != 1:
        raise ValueError(f"output {output} does not follow SI in shift")
    return results[0]


def trace_chain(nets, cells, chain):
    """Scan flops of one chain in order, and the inversion from scan_in to scan_out."""
    flops = []
    inversion = 0
    net = nets.find(f"scan_in[{chain}]")
    scan_out = nets.find(f"scan_out[{chain}]")
    while True:
        # Follow buffers and inverters to the next scan input or to scan_out
        frontier = [(net, 0)]
        found = []
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == scan_out:
                found.append(("port", None, parity))
            for name, pin in nets.loads.get(current, []):
                master, pins = nets.instances[name]
                cell = cells.get(master)
                if pin == "SI" and cell and cell["ff"]:
                    found.append(("flop", name, parity))
                    continue
                through = single_input(cell)
                if through and through[0] == pin:
                    for output, info in cell["pins"].items():
                        if info["direction"] == "output" and output in pins:
                            frontier.append((nets.find(pins[output]), parity ^ through[1]))
        if len(found) != 1:
            targets = ", ".join(str(item[1] or f"scan_out[{chain}]") for item in found) or "nothing"
            where = flops[-1] if flops else f"scan_in[{chain}]"
            raise ValueError(f"chain {chain} forks or breaks after {where}: reaches {targets}")
        kind, name, parity = found[0]
        inversion ^= parity
        if kind == "port":
            return flops, inversion
        flops.append(name)
        master, pins = nets.instances[name]
        output = [pin for pin, info in cells[master]["pins"].items()
                  if info["direction"] == "output" and pin in pins]
        if len(output) != 1:
            raise ValueError(f"scan flop {name} has {len(output)} connected outputs")
        inversion ^= shift_inversion(cells[master], output[0])
        net = nets.find(pins[output[0]])


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks_layout", "scan"))
    parser.add_argument("--report", default=os.path.join(ROOT, "build", "checks", "scan_shift.txt"))
    parser.add_argument("--extra", type=int, default=64, help="pattern bits beyond the chain length")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--stitched", help="netlist of the database that the scan stitcher wrote")
    parser.add_argument("--stitch-log", help="log of the stage that ran the stitcher (FLW-0966 lines)")
    parser.add_argument("--no-shift", action="store_true",
                        help="trace and compare only; the shift check is then reported as not run, a FAIL")
    arguments = parser.parse_args()

    figures = []
    checks = []
    started = time.time()
    try:
        run(arguments, figures, checks)
    except Exception as error:
        checks.append(("scan_shift", "FAIL", f"could not run: {error}"))
    elapsed = time.time() - started
    if not any(name == "scan_chains_passed" for name, _value in figures):
        figures.insert(0, ("scan_chains_passed", 0))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as stream:
        for name, value in figures:
            stream.write(f"FIGURE {name} {value}\n")
        stream.write(f"FIGURE scan_shift_seconds {elapsed:.0f}\n")
        for name, verdict, reason in checks:
            stream.write(f"CHECK {name} {verdict} {reason}\n")
    with open(arguments.report) as stream:
        sys.stdout.write(stream.read())
    failed = not checks or any(verdict != "PASS" for _name, verdict, _reason in checks)
    sys.exit(1 if failed else 0)


def stitcher_lengths(path, chains):
    """Chain lengths from the stitcher's FLW-0966 summary lines, one per chain."""
    lengths = {}
    with open(path) as stream:
        for line in stream:
            if "FLW-0966" not in line:
                continue
            match = re.search(r"Scan chain\s+(\d+):\s+(\d+) flops", line)
            if not match:
                raise ValueError(f"unparsed stitcher line in {path}: {line.strip()}")
            chain, length = int(match.group(1)), int(match.group(2))
            if chain in lengths:
                raise ValueError(f"chain {chain} is logged twice in {path}")
            lengths[chain] = length
    if sorted(lengths) != list(range(chains)):
        raise ValueError(f"{path} logs chains {sorted(lengths)}, not 0 to {chains - 1}")
    return [lengths[chain] for chain in range(chains)]


def stitched_orders(path, chains, liberty_paths, work):
    """Flop order of every chain in the netlist of the stitcher's database."""
    instances, aliases = read_netlist(path)
    cells, outputs = write_models(os.path.join(work, "cells_stitched.v"), instances, liberty_paths)
    nets = Nets(instances, aliases)
    nets.connect(outputs)
    return [trace_chain(nets, cells, chain)[0] for chain in range(chains)]


def compare_stitcher(arguments, chains, lengths, orders, checks):
    if not arguments.stitch_log:
        checks.append(("scan_chain_lengths", "FAIL", "no stitcher log given (--stitch-log)"))
    else:
        logged = stitcher_lengths(arguments.stitch_log, chains)
        wrong = [f"chain {chain} {lengths[chain]} (stitcher {logged[chain]})"
                 for chain in range(chains) if lengths[chain] != logged[chain]]
        if wrong:
            checks.append(("scan_chain_lengths", "FAIL", "; ".join(wrong)))
        else:
            checks.append(("scan_chain_lengths", "PASS", f"{chains} chain lengths equal the stitcher's log"))
    if not arguments.stitched:
        checks.append(("scan_chain_order", "FAIL", "no stitched netlist given (--stitched)"))
        return
    reference = stitched_orders(arguments.stitched, chains, arguments.liberty_paths, arguments.work)
    wrong = []
    for chain in range(chains):
        if orders[chain] == reference[chain]:
            continue
        index = next((i for i, (a, b) in enumerate(zip(orders[chain], reference[chain])) if a != b),
                     min(len(orders[chain]), len(reference[chain])))
        here = orders[chain][index] if index < len(orders[chain]) else "the end"
        there = reference[chain][index] if index < len(reference[chain]) else "the end"
        wrong.append(f"chain {chain} differs at flop {index}: {here}, stitched {there}")
    if wrong:
        checks.append(("scan_chain_order", "FAIL", f"{len(wrong)} chains; " + "; ".join(wrong)))
    else:
        checks.append(("scan_chain_order", "PASS",
                       f"{chains} chains hold the stitched flops in the stitched order"))


def run(arguments, figures, checks):
    os.makedirs(arguments.work, exist_ok=True)
    chains = len(CHAIN_CLOCKS)

    # Netlist and cell models
    instances, aliases = read_netlist(arguments.netlist)
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    liberty_paths = sorted(path for path in glob.glob(os.path.join(library, "asap7sc7p5t_*_SS_*"))
                           if "SRAM" not in path)
    if not liberty_paths:
        raise FileNotFoundError(f"no SS Liberty under {library}")
    arguments.liberty_paths = liberty_paths
    models_path = os.path.join(arguments.work, "cells.v")
    cells, outputs = write_models(models_path, instances, liberty_paths)
    nets = Nets(instances, aliases)
    nets.connect(outputs)

    # Chains, lengths and inversion from the netlist
    lengths = []
    inversions = []
    orders = []
    wrong_clock = []
    for chain in range(chains):
        flops, inversion = trace_chain(nets, cells, chain)
        orders.append(flops)
        lengths.append(len(flops))
        inversions.append(inversion)
        for name in flops:
            root = clock_root(nets, cells, instances[name][1].get("CLK", ""))
            if root != nets.find(CHAIN_CLOCKS[chain]):
                wrong_clock.append(f"{name} of chain {chain} on {root}")
    figures.append(("scan_chain_lengths", ",".join(str(length) for length in lengths)))
    figures.append(("scan_chain_inversions", ",".join(str(inversion) for inversion in inversions)))
    scan_flops = sum(1 for master, _pins in instances.values()
                     if cells.get(master, {}).get("ff") and "SI" in cells[master]["pins"])
    figures.append(("scan_flops", scan_flops))
    if sum(lengths) != scan_flops:
        checks.append(("scan_chain_membership", "FAIL", f"{scan_flops} scan flops, {sum(lengths)} in chains"))
    elif wrong_clock:
        checks.append(("scan_chain_membership", "FAIL",
                       f"{len(wrong_clock)} flops on another clock, first {wrong_clock[0]}"))
    else:
        checks.append(("scan_chain_membership", "PASS", f"all {scan_flops} scan flops in chains on their clocks"))

    # Chains against the stitcher: its logged length of each chain, and the
    # flop order that it left in its own database. Any later step may add
    # buffers on a scan path but must keep each chain's flops and their order.
    compare_stitcher(arguments, chains, lengths, orders, checks)
    if arguments.no_shift:
        checks.append(("scan_shift", "FAIL", "not run (--no-shift)"))
        return

    # Stimulus, one word of scan inputs per cycle
    cycles = max(lengths) + arguments.extra
    generator = random.Random(1)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    stimulus_path = os.path.join(arguments.work, "scan_in.mem")
    with open(stimulus_path, "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    # Verilator build and run
    bench = os.path.join(ROOT, "tb", "scan", "kite_scan_bench.sv")
    macros = sorted(glob.glob(os.path.join(ROOT, "rtl", "models", "*.sv")))
    build = os.path.join(arguments.work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads),
               "--build-jobs", str(arguments.threads), "--top-module", "kite_scan_bench",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-IMPLICIT",
               "-O1", "-CFLAGS", "-O1", "--x-assign", "0", "--x-initial", "0",
               "--Mdir", build, bench, models_path, *macros, arguments.netlist]
    with open(os.path.join(arguments.work, "verilator.log"), "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    response_path = os.path.join(arguments.work, "scan_out.mem")
    if os.path.exists(response_path):
        os.remove(response_path)
    with open(os.path.join(arguments.work, "simulation.log"), "w") as log:
        subprocess.run([os.path.join(build, "Vkite_scan_bench"), f"+cycles={cycles}",
                        f"+stimulus={stimulus_path}", f"+response={response_path}"],
                       check=True, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)

    # Comparison against the shifted, inverted pattern
    with open(response_path) as stream:
        words = [line.strip() for line in stream if line.strip()]
    if len(words) != cycles:
        raise ValueError(f"{len(words)} response words for {cycles} cycles")
    passed = 0
    failures = []
    for chain in range(chains):
        observed = [int(word[chains - 1 - chain]) if word[chains - 1 - chain] in "01" else None for word in words]
        length = lengths[chain]
        expected = [bit ^ inversions[chain] for bit in patterns[chain]]
        if all(observed[cycle] == expected[cycle - length] for cycle in range(length, cycles)):
            passed += 1
            continue
        found = "no delay"
        for delay in range(cycles - 16):
            for inversion in (0, 1):
                if all(observed[cycle] == patterns[chain][cycle - delay] ^ inversion for cycle in range(delay, cycles)):
                    found = f"delay {delay} inversion {inversion}"
        failures.append(f"chain {chain} (length {length}, inversion {inversions[chain]}) matches {found}")
    figures.insert(0, ("scan_chains_passed", passed))
    if passed == chains:
        checks.append(("scan_shift", "PASS", f"{chains} chains shift {cycles} bits intact"))
    else:
        checks.append(("scan_shift", "FAIL", f"{passed} of {chains} chains; " + "; ".join(failures)))


if __name__ == "__main__":
    main()
