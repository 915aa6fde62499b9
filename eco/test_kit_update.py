#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# test_kit_update.py  Own test of kit_update.py against the installed kit
# ------------------------------------------------------------------------------

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from decimal import Decimal
from pathlib import Path

HERE     = Path(__file__).resolve().parent
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
FACTOR   = Decimal("1.1")
CLOCK_FIT = HERE.parent / "flow" / "scripts" / "clock_wire_rc.tcl"

failures = []


def check(condition, message):
    print(f"{'PASS' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


# ------------------------------------------------------------------------------
# Banned list from OpenSTA
# ------------------------------------------------------------------------------

# OpenSTA reads the SS Liberty of every flavour that the platform can load.
# A cell is sequential when it has a setup check, and an inverter by
# OpenSTA's own is_inverter. A standard cell with a LEF view only is
# sequential when OpenDB gives one of its pins the CLOCK type. This shares no
# parser with kit_update.py.
QUERY = r"""
set platform %s
foreach path [glob $platform/lib/NLDM/*VT_SS_*.lib*] {
  read_liberty $path
}
foreach cell [get_lib_cells */*] {
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    lappend roles [$arc_set role]
  }
  puts "cell [get_name $cell] [$cell is_inverter] [expr {"setup" in $roles}]"
}
read_lef [glob $platform/lef/asap7_tech_*.lef]
foreach path [glob $platform/lef/asap7sc7p5t_*.lef] {
  read_lef -library $path
}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[llength [get_lib_cells -quiet */[$master getName]]]} {
      continue
    }
    set clocked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    puts "cell [$master getName] 0 $clocked"
  }
}
"""


def expected_banned(work):
    script = work / "query.tcl"
    script.write_text(QUERY % PLATFORM)
    result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True)
    rows = [line.split() for line in result.stdout.splitlines() if line.startswith("cell ")]
    if result.returncode != 0 or not rows:
        sys.exit(f"test_kit_update.py: OpenSTA query failed: {result.stderr[-400:]}")
    banned = set()
    for _, name, inverter, sequential in rows:
        if sequential == "1" and name.endswith("_ASAP7_75t_SL"):
            banned.add(name)
        if inverter == "1":
            drive = re.search(r"x(\d*)(?:p(\d+))?[A-Za-z]*_ASAP7", name)
            if Decimal(drive.group(1) or 0) + Decimal("0." + (drive.group(2) or "0")) < 2:
                banned.add(name)
    return banned, len(rows)


# ------------------------------------------------------------------------------
# Number-by-number comparison
# ------------------------------------------------------------------------------

def tokens(line):
    return re.split(r"(\s+)", line)


def is_scaled(old, new):
    try:
        return Decimal(new) == Decimal(old) * FACTOR and Decimal(old) != 0
    except ArithmeticError:
        return False


def compare(kit_text, new_text, intended, label):
    """Every token equal, except the (line, token) places in intended, which are x1.1."""
    kit_lines = kit_text.splitlines(keepends=True)
    new_lines = new_text.splitlines(keepends=True)
    check(len(kit_lines) == len(new_lines), f"{label}: {len(new_lines)} lines, kit has {len(kit_lines)}")
    scaled = unchanged = wrong = 0
    for number, (old, new) in enumerate(zip(kit_lines, new_lines)):
        old_tokens, new_tokens = tokens(old), tokens(new)
        if len(old_tokens) != len(new_tokens):
            wrong += 1
            continue
        for index, (before, after) in enumerate(zip(old_tokens, new_tokens)):
            if (number, index) in intended:
                if before in ("0", "0.0") and after == before:
                    unchanged += 1
                elif is_scaled(before, after):
                    scaled += 1
                else:
                    wrong += 1
                    print(f"     line {number + 1}: {before} became {after}, not x{FACTOR}")
            elif before != after:
                wrong += 1
                print(f"     line {number + 1}: {before} became {after}, not intended")
    check(wrong == 0 and scaled > 0,
          f"{label}: {scaled} numbers x{FACTOR}, {unchanged} zeros kept, {wrong} other differences")
    return scaled


def setrc_places(text):
    places = set()
    for number, line in enumerate(text.splitlines()):
        words = tokens(line)
        if words[:3] == ["set_layer_rc", " ", "-layer"] and words[4] in ("M2", "M3", "M4", "M5"):
            places.add((number, words.index("-capacitance") + 2))
        if words[:1] == ["set_wire_rc"] and "-capacitance" in words:
            places.add((number, words.index("-capacitance") + 2))
    return places


def rules_places(text):
    # Columns 2 and 3 of each table row of a Metal 2 to 5 wire, RESOVER apart
    places, metal, family, table = set(), 0, "", False
    for number, line in enumerate(text.splitlines()):
        words = line.split()
        if line.startswith("Metal "):
            metal, family = int(words[1]), words[2]
        elif line.startswith("DIST count"):
            table = True
        elif line.startswith("END DIST"):
            table = False
        elif table and 2 <= metal <= 5 and family != "RESOVER":
            places.update({(number, 2), (number, 4)})
    return places


# ------------------------------------------------------------------------------
# Deliberately wrong files
# ------------------------------------------------------------------------------

def corrupt(output, what):
    if what == "dont_use":
        path = output / "dont_use.txt"
        lines = path.read_text().splitlines(keepends=True)
        path.write_text("".join(lines[1:]))
    elif what == "setrc":
        path = output / "setRC.tcl"
        path.write_text(path.read_text().replace("-capacitance 1.76146E-01", "-capacitance 1.937606E-01"))
    elif what == "wire_rc":
        # The signal fit left as the kit has it
        path = output / "setRC.tcl"
        kit = re.search(r"set_wire_rc -signal .*", (PLATFORM / "setRC.tcl").read_text()).group(0)
        path.write_text(re.sub(r"set_wire_rc -signal .*", kit, path.read_text()))
    elif what == "clock_fit":
        # The project's clock wire fit left unraised
        path = output / "clock_wire_rc.tcl"
        path.write_text(CLOCK_FIT.read_text())
    elif what == "rules":
        path = output / "rcx_patterns.rules"
        path.write_text(path.read_text().replace("0.0148563\n", "0.01634193\n", 1))
    print(f"test_kit_update.py: {path.name} made wrong on purpose ({what})")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Own test of kit_update.py")
    parser.add_argument("--corrupt", choices=("dont_use", "setrc", "wire_rc", "clock_fit", "rules"),
                        help="spoil one generated file before the comparison, to see the test fail")
    parser.add_argument("--keep", action="store_true", help="keep the temporary folder")
    args = parser.parse_args()

    work = Path(tempfile.mkdtemp(prefix="kit_update_"))
    output = work / "kit"
    result = subprocess.run([sys.executable, str(HERE / "kit_update.py"), str(output)])
    check(result.returncode == 0, f"kit_update.py ran into {output}")
    if result.returncode != 0:
        return 1
    if args.corrupt:
        corrupt(output, args.corrupt)

    # Banned list
    expected, cell_count = expected_banned(work)
    listed = (output / "dont_use.txt").read_text().split()
    check(len(listed) == len(set(listed)), f"dont_use.txt: {len(listed)} lines, no name twice")
    check(set(listed) == expected,
          f"dont_use.txt: {len(listed)} names, the query finds {len(expected)} of {cell_count} cells "
          f"(missing {sorted(expected - set(listed))[:4]}, extra {sorted(set(listed) - expected)[:4]})")
    inverters = sorted(name for name in expected if name.startswith("INV"))
    check(len(inverters) == 9, f"small inverters: {' '.join(inverters)}")

    # setRC.tcl
    kit = (PLATFORM / "setRC.tcl").read_text()
    new = (output / "setRC.tcl").read_text()
    places = setrc_places(kit)
    check(len(places) == 6, f"setRC.tcl: {len(places)} capacitances of M2 to M5 and of the two wire fits in the kit")
    check(compare(kit, new, places, "setRC.tcl") == 6, "setRC.tcl: exactly 6 numbers raised")

    # clock_wire_rc.tcl: the project's clock wire fit, its capacitance raised
    base = CLOCK_FIT.read_text()
    new = (output / "clock_wire_rc.tcl").read_text()
    places = {(number, tokens(line).index("-capacitance") + 2)
              for number, line in enumerate(base.splitlines()) if line.startswith("set_wire_rc -clock")}
    check(len(places) == 1, f"clock_wire_rc.tcl: {len(places)} clock wire fit in the project's file")
    check(compare(base, new, places, "clock_wire_rc.tcl") == 1, "clock_wire_rc.tcl: its capacitance raised")

    # rcx_patterns.rules
    kit = (PLATFORM / "rcx_patterns.rules").read_text()
    new = (output / "rcx_patterns.rules").read_text()
    compare(kit, new, rules_places(kit), "rcx_patterns.rules")
    check(kit.encode().count(b"\n") == new.encode().count(b"\n") and kit[-1:] == new[-1:],
          "rcx_patterns.rules: same line ends")

    if not args.keep:
        shutil.rmtree(work)
    print(f"test_kit_update.py: {'FAIL, ' + str(len(failures)) + ' checks failed' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
