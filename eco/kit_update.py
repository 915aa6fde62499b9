#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# kit_update.py  Banned cells and raised RC files from the kit
# ------------------------------------------------------------------------------

import argparse
import gzip
import re
import sys
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

PLATFORM       = Path("/opt/orfs/flow/platforms/asap7")
BANNED_VT      = "SLVT"                     # flavour whose sequential cells are banned
MIN_INV_DRIVE  = Decimal(2)                 # inverters below this drive are banned
CAP_FACTOR     = Decimal("1.1")
CAP_LAYERS     = range(2, 6)                # M2 to M5
CLOCK_FIT      = ROOT / "flow" / "scripts" / "clock_wire_rc.tcl"
SEQUENTIAL     = ("ff", "ff_bank", "latch", "latch_bank", "clock_gating_integrated_cell")

CELL_NAME = re.compile(
    r"^(?P<stem>[A-Z0-9]+?)x(?P<whole>\d*)(?:p(?P<frac>\d+))?[A-Za-z]*_ASAP7_75t_(?P<tag>[A-Z]+)$")


def fail(message):
    sys.exit(f"kit_update.py: {message}")


# ------------------------------------------------------------------------------
# Liberty and LEF query
# ------------------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(path):
    """Cell name -> input pins, output functions and sequential groups."""
    cells = {}
    cell = pin = None
    for line in read_text(path).splitlines():
        text = line.strip()
        match = re.match(r"(\w+)\s*\(\s*\"?([^\",)]*)\"?", text)
        if match and text.endswith("{"):
            group, name = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, {"inputs": [], "functions": {}, "groups": set()})
                pin = None
            elif cell is None:
                continue
            elif group == "pin":
                pin = name
            else:
                cell["groups"].add(group)
            continue
        if cell is None:
            continue
        if text.startswith("clock_gating_integrated_cell"):
            cell["groups"].add("clock_gating_integrated_cell")
        if pin is None:
            continue
        match = re.match(r"(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", text)
        if not match:
            continue
        key, value = match.groups()
        if key == "direction" and value.strip() == "input":
            cell["inputs"].append(pin)
        elif key == "function":
            cell["functions"][pin] = value.replace(" ", "")
    return cells


def lef_macros(platform):
    """Macro name -> True when one of its pins is a clock."""
    macros = {}
    for path in sorted((platform / "lef").glob("*.lef")):
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
                macros[macro] = False
            elif macro and words[:2] == ["USE", "CLOCK"]:
                macros[macro] = True
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return macros


def drive(name):
    match = CELL_NAME.match(name)
    if not match:
        return None
    whole, frac = match.group("whole"), match.group("frac")
    return Decimal(whole or 0) + (Decimal("0." + frac) if frac else 0)


def banned_cells(platform):
    # Only the flavours that the platform's library templates can load
    # (file names with RVT, LVT or SLVT) are read. The SRAM flavour has
    # no such name, so ASAP7_USE_VT can never bring its cells in.
    libraries = {}
    for path in sorted((platform / "lib" / "NLDM").glob("*.lib*")):
        match = re.search(r"_([A-Z]+VT)_(?:FF|SS|TT)_", path.name)
        if match:
            libraries.setdefault(match.group(1), []).append(path)
    if BANNED_VT not in libraries:
        fail(f"no {BANNED_VT} Liberty under {platform}/lib/NLDM")

    sequential, inverters, flavours = set(), set(), {}
    for vt, paths in sorted(libraries.items()):
        for path in paths:
            for name, cell in liberty_cells(path).items():
                match = CELL_NAME.match(name)
                tag = match.group("tag") if match else None
                if tag is None or vt != tag + "VT":
                    fail(f"{path.name}: cell {name} is not of flavour {vt}")
                flavours[name] = vt

                # ICG cells have no ff or latch group, only a statetable
                # and the clock_gating_integrated_cell attribute. They are
                # banned with the flops because the gate holds its enable in
                # a latch, and the SLVT latch is what the kit update removes.
                if vt == BANNED_VT and cell["groups"] & set(SEQUENTIAL):
                    sequential.add(name)

                functions = list(cell["functions"].values())
                if (len(cell["inputs"]) == 1 and functions == ["!" + cell["inputs"][0]]
                        and drive(name) is not None and drive(name) < MIN_INV_DRIVE):
                    inverters.add(name)

    # The kit's small inverters: x1, xp33 and xp67 in each of R, L and SL
    stems = {name.rsplit("_ASAP7_75t_", 1)[0] for name in inverters}
    if stems != {"INVx1", "INVxp33", "INVxp67"} or len(inverters) != 9:
        fail(f"small inverters found are {sorted(inverters)}, not INVx1, INVxp33 and INVxp67 in 3 flavours")

    macros = lef_macros(platform)
    missing = sorted((sequential | inverters) - set(macros))
    if missing:
        fail(f"banned cells without a LEF macro: {' '.join(missing)}")

    # SLVT macros with a LEF view only (DFHV2X) have no Liberty function, so
    # a clock pin marks them as flops. The flow cannot time them, but they are
    # listed so the ban holds whatever library a later run reads.
    lef_only = sorted(name for name, clocked in macros.items()
                      if clocked and name.endswith("_ASAP7_75t_" + BANNED_VT[:-2])
                      and name not in flavours)
    return sorted(sequential | set(lef_only)), sorted(inverters), lef_only


# ------------------------------------------------------------------------------
# Scaled numbers
# ------------------------------------------------------------------------------

def scale(text):
    """text times CAP_FACTOR, exact, written in the style of text."""
    value = Decimal(text) * CAP_FACTOR
    if value == 0:
        return text
    if "e" not in text.lower():
        return format(value.normalize(), "f")
    sign, digits, exponent = value.normalize().as_tuple()
    digits = "".join(map(str, digits))
    power = exponent + len(digits) - 1
    mantissa = digits[0] + ("." + digits[1:] if len(digits) > 1 else "")
    letter = "E" if "E" in text else "e"
    return f"{'-' if sign else ''}{mantissa}{letter}{'-' if power < 0 else '+'}{abs(power):02d}"


def cap_layer_names():
    return {f"M{layer}" for layer in CAP_LAYERS}


def raise_set_rc(text):
    # The M2 to M5 capacitance of set_layer_rc is raised, and so is the
    # capacitance of both set_wire_rc fits (-signal and -clock), which give
    # every unrouted net its estimate in placement, the tree stage's repairs
    # and hold buffering. A fit is one figure over all layers, and most of
    # the routed wire lies on M2 to M5 (83% of the signal wire of base_hold),
    # so the whole fit takes the factor, a bound just above the routed mix.
    lines, layers, fits = [], 0, 0
    for line in text.splitlines(keepends=True):
        match = re.match(r"(set_layer_rc\s+-layer\s+(\S+)\s.*-capacitance\s+)(\S+)(.*)$", line, re.S)
        if match and match.group(2) in cap_layer_names():
            line = match.group(1) + scale(match.group(3)) + match.group(4)
            layers += 1
        match = re.match(r"(set_wire_rc\s+-(signal|clock)\s.*-capacitance\s+)(\S+)(.*)$", line, re.S)
        if match:
            line = match.group(1) + scale(match.group(3)) + match.group(4)
            fits += 1
        lines.append(line)
    if layers != len(CAP_LAYERS):
        fail(f"setRC.tcl: {layers} of {len(CAP_LAYERS)} set_layer_rc capacitances found")
    if fits != 2:
        fail(f"setRC.tcl: {fits} of 2 set_wire_rc fits (-signal, -clock) found")
    return "".join(lines)


def raise_clock_fit(text):
    # The project's clock wire fit (flow/scripts/clock_wire_rc.tcl), which the
    # tree stage uses in place of the kit's -clock fit, lies on M2 to M7 and
    # takes the factor in the same way.
    lines, fits = [], 0
    for line in text.splitlines(keepends=True):
        match = re.match(r"(set_wire_rc\s+-clock\s.*-capacitance\s+)(\S+)(.*)$", line, re.S)
        if match:
            line = match.group(1) + scale(match.group(2)) + match.group(3)
            fits += 1
        lines.append(line)
    if fits != 1:
        fail(f"clock_wire_rc.tcl: {fits} set_wire_rc -clock lines, not 1")
    return "".join(lines)


def raise_rules(text):
    # A row of an OVER, UNDER, OVERUNDER or DIAGUNDER table is distance,
    # coupling, fringe and resistance (extDistRC::readRC in OpenRCX). Coupling
    # and fringe are raised in every such table of a wire on Metal 2 to 5,
    # whatever layer lies under or over it, and the tables of other wires
    # stay even when their neighbour is on Metal 2 to 5. Distance and
    # resistance stay, and so does every RESOVER table, which holds only
    # the resistance against the neighbour spacings (readRC_res2).
    lines, metal, family, in_table, rows = [], None, None, False, 0
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            metal, family = int(words[1]), words[2]
        elif words[:2] == ["DIST", "count"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and metal in CAP_LAYERS and family != "RESOVER":
            if len(words) != 4:
                fail(f"rules row of {len(words)} columns: {line.strip()}")
            pieces = re.split(r"(\s+)", line)
            for index in (2, 4):
                pieces[index] = scale(pieces[index])
            line = "".join(pieces)
            rows += 1
        lines.append(line)
    if rows == 0:
        fail("rules file: no capacitance rows of Metal 2 to 5")
    return "".join(lines), rows


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the kit-update files")
    parser.add_argument("output", nargs="?", default=str(ROOT / "build" / "kit"))
    parser.add_argument("--platform", default=str(PLATFORM))
    args = parser.parse_args()
    platform, output = Path(args.platform), Path(args.output)
    output.mkdir(parents=True, exist_ok=True)

    sequential, inverters, lef_only = banned_cells(platform)
    banned = sorted(set(sequential) | set(inverters))
    (output / "dont_use.txt").write_text("".join(name + "\n" for name in banned))

    (output / "setRC.tcl").write_text(raise_set_rc((platform / "setRC.tcl").read_text()))
    (output / "clock_wire_rc.tcl").write_text(raise_clock_fit(CLOCK_FIT.read_text()))
    rules, rows = raise_rules((platform / "rcx_patterns.rules").read_text())
    (output / "rcx_patterns.rules").write_text(rules)

    print(f"kit_update.py: {len(sequential)} {BANNED_VT} sequential cells, "
          f"{len(inverters)} small inverters, {len(banned)} banned in {output}/dont_use.txt")
    if lef_only:
        print(f"kit_update.py: {len(lef_only)} of them have a LEF view only, "
              f"and are flops by their clock pin: {' '.join(lef_only)}")
    print(f"kit_update.py: setRC.tcl with M2 to M5 and wire fit capacitance x{CAP_FACTOR}, "
          f"clock_wire_rc.tcl x{CAP_FACTOR}, "
          f"rcx_patterns.rules with {rows} rows x{CAP_FACTOR}")


if __name__ == "__main__":
    main()
