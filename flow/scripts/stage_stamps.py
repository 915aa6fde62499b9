#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# stage_stamps.py  Reruns flow stages by input content, not dates
# ------------------------------------------------------------------------------
"""
prepare VARIANT STAGE  prints the ORFS clean targets for the first stage up to
                       STAGE whose inputs changed, and dates the results of the
                       unchanged stages before it in order, so ORFS keeps them
record VARIANT STAGE   stores the input hash of STAGE after it has run
"""
import hashlib
import json
import os
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW = ROOT / "flow"
WORK = ROOT / "build" / "flow"

# Inputs of each stage besides the stage before it. "config:TITLE" is the
# section of flow/config.mk under that ruled title.
STAGES = [
    ("synth", "1_", ["design.json", "config:Sources and libraries", "config:Synthesis",
                     "flow/constraints/kite_dma_func.sdc", "flow/constraints/kite_dma_common.sdc"]),
    ("floorplan", "2_", ["config:Floorplan", "config:Macros, taps and power grid",
                         "flow/scripts/scan_replace.tcl", "flow/scripts/macro_place.tcl",
                         "flow/scripts/macro_blockages.tcl", "flow/scripts/tunnel_place.tcl",
                         "flow/scripts/tunnel_flops.tcl", "flow/scripts/place_pins.tcl",
                         "flow/scripts/pdn.tcl", "flow/pins/*.csv"]),
    ("place", "3_", ["config:Placement", "flow/scripts/global_place_post.tcl", "flow/scripts/scan_stitch.tcl",
                     "flow/scripts/tunnel_fence.tcl", "flow/scripts/tunnel_clear.tcl",
                     "flow/scripts/place_post.tcl"]),
    ("cts", "4_", ["config:Clock tree", "flow/scripts/cts_pre.tcl", "flow/scripts/clock_wire_rc.tcl",
                   "flow/scripts/cts_post.tcl",
                   "flow/scripts/scan_restitch.tcl", "flow/scripts/port_buffers.tcl"]),
    ("route", "5_", ["config:Routing", "flow/scripts/grt_pre.tcl", "flow/scripts/grt_post.tcl",
                     "flow/scripts/skew_balance.tcl", "flow/scripts/drt_pre.tcl",
                     "flow/scripts/drt_gcells.tcl"]),
    ("finish", "6_", ["config:Final report and GDS", "flow/scripts/final_pre.tcl"]),
]

# The clock-gated block (variants lp*) adds its own configuration, which
# includes flow/config.mk, the kit update's files and its own hooks.
LP_INPUTS = {
    "synth": ["lp:Sources and libraries", "lp:Synthesis", "env:KITE_DONT_USE", "flow/scripts/synth_lp.tcl",
              "build/kit/dont_use.txt", "build/kit/setRC.tcl", "build/kit/rcx_patterns.rules",
              "build/kit/clock_wire_rc.tcl"],
    "floorplan": ["lp:Floorplan", "lp:Macros, taps and power grid", "flow/scripts/clock_gate_test.tcl"],
    "place": ["lp:Placement"],
    "cts": ["lp:Clock tree", "flow/scripts/gate_clusters.tcl"],
    "route": ["lp:Routing"],
    "finish": ["lp:Final report and GDS"],
}


def config_sections(name="config.mk"):
    sections = {}
    title = None
    lines = (FLOW / name).read_text().splitlines()
    for index, line in enumerate(lines):
        ruled = line.startswith("# ---")
        if ruled and index + 2 < len(lines) and lines[index + 2].startswith("# ---"):
            title = lines[index + 1][2:].strip()
            sections[title] = []
        elif title and not ruled and lines[index - 1:index] != ["# ---"]:
            sections[title].append(line)
    return {title: "\n".join(body) for title, body in sections.items()}


def stage_inputs(patterns, sections, lp_sections=None):
    for pattern in patterns:
        if pattern.startswith("config:"):
            title = pattern[len("config:"):]
            if title not in sections:
                sys.exit(f"stage_stamps: no section '{title}' in flow/config.mk")
            yield pattern, sections[title].encode()
            continue
        if pattern.startswith("env:"):
            yield pattern, os.environ.get(pattern[len("env:"):], "").encode()
            continue
        if pattern.startswith("lp:"):
            title = pattern[len("lp:"):]
            if title not in lp_sections:
                sys.exit(f"stage_stamps: no section '{title}' in flow/config_lp.mk")
            yield pattern, lp_sections[title].encode()
            continue
        paths = sorted(ROOT.glob(pattern))
        if pattern == "design.json":
            paths += [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
        for path in paths:
            yield str(path.relative_to(ROOT)), path.read_bytes()


def hashes(variant):
    sections = config_sections()
    lp_sections = None
    if variant.startswith("lp"):
        lp_sections = config_sections("config_lp.mk")
    digest = hashlib.sha256()
    result = {}
    for name, _, patterns in STAGES:
        if lp_sections is not None:
            patterns = patterns + LP_INPUTS[name]
        for label, content in stage_inputs(patterns, sections, lp_sections):
            digest.update(label.encode())
            digest.update(content)
        result[name] = digest.hexdigest()
    return result


def stamp_path(variant, stage):
    return WORK / "stamps" / variant / f"{stage}.sha"


# ORFS makes clock_period.txt from SDC_FILE ahead of synthesis, and reruns
# synthesis when it is older than that file (a new checkout dates every file).
UNPREFIXED = {"1_": ["clock_period.txt"]}


def results_of(variant, prefix):
    found = []
    for folder in ("results", "logs", "reports"):
        base = WORK / folder / "asap7" / "kite_dma" / variant
        if base.is_dir():
            found.extend(path for path in base.iterdir()
                         if path.name.startswith(prefix) or path.name in UNPREFIXED.get(prefix, []))
    return found


def prepare(variant, last):
    current = hashes(variant)
    now = time.time()
    for index, (name, prefix, _) in enumerate(STAGES):
        stamp = stamp_path(variant, name)
        if not stamp.exists() or stamp.read_text().strip() != current[name]:
            for later, _, _ in STAGES[index:]:
                stamp_path(variant, later).unlink(missing_ok=True)
                print(f"clean_{later}")
            return
        for path in results_of(variant, prefix):
            os.utime(path, (now + index, now + index))
        if name == last:
            return


def record(variant, stage):
    stamp = stamp_path(variant, stage)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(hashes(variant)[stage] + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("prepare", "record") \
            or sys.argv[3] not in [name for name, _, _ in STAGES]:
        sys.exit(__doc__)
    (prepare if sys.argv[1] == "prepare" else record)(sys.argv[2], sys.argv[3])
