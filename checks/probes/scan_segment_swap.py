#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_segment_swap.py  Bad input for the scan chain order check
#
# Writes a copy of a gate netlist in which chains 0 and 1 (both on dma_clk)
# trade a segment of ten flops: the scan inputs of the flops at the segment's
# first position, and at the first position after it, trade nets between the
# two chains. Each chain still runs from its own scan input to its own scan
# output with its length unchanged and, when the two segments have the same
# inversion, shifts a pattern as before, so only a comparison with the
# stitched order can see the change.
# ------------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
import scan_shift  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--position", type=int, default=1000)
    parser.add_argument("--segment", type=int, default=10)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    instances, aliases = scan_shift.read_netlist(arguments.netlist)
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    liberty = sorted(path for path in glob.glob(os.path.join(library, "asap7sc7p5t_*_SS_*")) if "SRAM" not in path)
    cells, outputs = scan_shift.write_models(os.path.join(arguments.work, "cells_probe.v"), instances, liberty)
    nets = scan_shift.Nets(instances, aliases)
    nets.connect(outputs)
    first, _ = scan_shift.trace_chain(nets, cells, 0)
    second, _ = scan_shift.trace_chain(nets, cells, 1)
    positions = (arguments.position, arguments.position + arguments.segment)
    pairs = [(first[position], second[position]) for position in positions]
    wanted = {name for pair in pairs for name in pair}

    # The raw text inside .SI( ) of each flop of a pair, traded
    with open(arguments.netlist) as stream:
        text = stream.read()
    statements = text.split(";")
    found = {}
    for index, statement in enumerate(statements):
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if not match:
            continue
        name = scan_shift.unescape(match.group(2))
        if name in wanted:
            pins = re.findall(r"\.SI\(([^()]*)\)", statement)
            if len(pins) != 1:
                raise SystemExit(f"{name} has {len(pins)} scan inputs in its statement")
            found[name] = (index, pins[0])
    if len(found) != len(wanted):
        raise SystemExit(f"{len(found)} of {len(wanted)} flops found")
    for a, b in pairs:
        for name, other in ((a, b), (b, a)):
            index, _old = found[name]
            statements[index] = re.sub(r"\.SI\([^()]*\)", lambda _m: f".SI({found[other][1]})",
                                       statements[index])
    with open(arguments.out, "w") as stream:
        stream.write(";".join(statements))
    print(f"chains 0 and 1 traded flops {positions[0]} to {positions[1] - 1}: "
          + ", ".join(f"{a} with {b}" for a, b in pairs) + " traded scan inputs")


if __name__ == "__main__":
    main()
