#!/usr/bin/env python3
# =============================================================================
# stage.py
# Run ORFS stages whose inputs changed in content
# =============================================================================

# ORFS decides by file dates, which a fresh checkout or a copied build breaks.
# Each stage here gets a stamp: a hash over the values of the variables that
# ORFS reads in that stage, the content of every project file that those
# values name, and the stamp of the stage before. A stage runs again, from
# the database of the stage before it, only when its stamp differs.

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import yaml

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

# Stage, ORFS stage whose variables count, ORFS targets, result
STAGES = [
    ("synth", "synth",
     ["do-yosys-canonicalize", "do-yosys"], "1_2_yosys.v"),
    ("floorplan", "floorplan",
     ["do-1_synth", "do-floorplan"], "2_floorplan.odb"),
    ("gplace", "place",
     ["do-3_1_place_gp_skip_io", "do-3_2_place_iop", "do-3_3_place_gp"],
     "3_3_place_gp.odb"),
    ("place", "place",
     ["do-3_4_place_resized", "do-3_5_place_dp", "do-3_place",
      "do-3_place.sdc"], "3_place.odb"),
    ("cts", "cts", ["do-4_1_cts", "do-4_cts"], "4_cts.odb"),
    ("groute", "grt", ["do-5_1_grt"], "5_1_grt.odb"),
    ("route", "route",
     ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"],
     "5_route.odb"),
    ("final", "final",
     ["do-6_1_fill", "do-6_1_fill.sdc", "do-6_final.sdc", "do-6_report",
      "do-gds"], "6_final.gds"),
    ("eco", "final", None, "6_final.odb"),
    ("views", "generate_abstract", None, None),
]

# Scripts that a stage runs without ORFS naming them in a variable, for
# every level or for one
SCRIPTS = {
    "eco": [ROOT / "flow" / "scripts" / "eco_timing.tcl", ROOT / "scripts" / "eco.mk"],
    "views": [ROOT / "flow" / "scripts" / "write_views.tcl"],
    ("physalis_top", "gplace"): [ROOT / "flow" / "scripts" / "scan_stitch.tcl",
                                 ROOT / "flow" / "physalis_top" / "port_buffers.tcl"],
    ("physalis_top", "groute"): [ROOT / "flow" / "physalis_top" / "grt_layers.tcl",
                                 ROOT / "flow" / "physalis_top" / "repair_margins.tcl"],
    ("physalis_top", "cts"): [ROOT / "flow" / "physalis_top" / "cts_balance.tcl",
                              ROOT / "flow" / "physalis_top" / "scan_restitch.tcl",
                              ROOT / "flow" / "physalis_top" / "sram_clocks.tcl",
                              ROOT / "flow" / "physalis_top" / "repair_margins.tcl",
                              ROOT / "flow" / "scripts" / "cts_post.tcl"],
}

# The ECO after the final stage repairs hold to a margin of its own, and runs
# only where a corner's hold slack is under the level's trigger or setup
# under the level's SETUP_SLACK_MARGIN (ps). Sign-off read the partition's hold 2.8 ps below the flow's
# extraction in run 19 (2.6 against 5.4 ps at FF), so its trigger stands
# above that. At the top, sign-off read hold 5.4 ps above the flow (6.3
# against 0.9 ps in run 25), and the ECO's detailed routing is not confined
# to the nets that it touches: in run 25 its first pass took 33 minutes over
# the whole top, as long as a full route. The top's ECO therefore runs only
# on a miss in the flow's own extraction, and repairs to 5 ps there: sign-off
# read the top's hold equal to the flow's in run 48 (0.5 ps at FF), and run
# 50's repair to 10 ps took 100 buffers whose detailed route did not
# converge (1,178 violations after its first pass, rising after each
# DRT-1231 restart).
ECO_HOLD_MARGIN = {"physalis_phy": 10, "physalis_top": 5}
ECO_TRIGGER = {"physalis_phy": 5, "physalis_top": 0}

# A clock pin over this slew at SS (ps) gets an SLVT driver in the ECO. Run
# 27 read 81.4 ps at SS where sign-off read 62.9 ps at TT, so 68 ps at SS
# stands for about 53 ps at TT, under the 55 ps that the top keeps against
# sign-off's 60 (flow/scripts/eco_timing.tcl)
ECO_CLOCK_SLEW = 68

# Stable names in build/LEVEL for sign-off and the checks
LINKS = {"synth": ("1_2_yosys.v", "synth.v"), "place": ("3_place.odb", "placed.odb"),
         "cts": ("4_cts.odb", "cts.odb"), "groute": ("5_1_grt.odb", "groute.odb"),
         "route": ("5_route.odb", "routed.odb"), "final": ("6_final.odb", "final.odb")}

# Settings that change how fast a stage runs, not what it makes
IGNORED = {"NUM_CORES", "KEEP_VARS"}

# Macro views that Yosys never reads, first needed when the netlist is linked
LATE = {"ADDITIONAL_LEFS", "ADDITIONAL_SLOW_LIBS", "ADDITIONAL_FAST_LIBS",
        "SLOW_LIB_FILES", "FAST_LIB_FILES"}

# Libraries that only the typical view reads
VIEWS_ONLY = {"TYPICAL_LIB_FILES", "ADDITIONAL_TYPICAL_LIBS"}


def orfs_make(level, cores, overrides, targets, capture=False):
    work = ROOT / "build" / level
    work.mkdir(parents=True, exist_ok=True)
    command = [
        "make", "--no-print-directory", f"--file={FLOW_HOME}/Makefile",
        f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk",
        f"WORK_HOME={work}", "FLOW_VARIANT=base", f"NUM_CORES={cores}",
    ] + overrides + targets
    # The do- targets of one stage must run in order. A parallel make above
    # this script would hand ORFS its job server through MAKEFLAGS and start
    # them side by side, so the ORFS make runs serially here.
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    if capture:
        return subprocess.run(command, cwd=work, check=True, text=True,
                              stdout=subprocess.PIPE, env=environment).stdout
    return subprocess.run(command, cwd=work, env=environment).returncode


def variable_names(level):
    with open(FLOW_HOME / "scripts" / "variables.yaml") as handle:
        known = yaml.safe_load(handle)
    stages = {name: (entry or {}).get("stages") for name, entry in known.items()}
    pattern = re.compile(
        r"^\s*(?:override\s+)?(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?+]?=",
        re.M)
    for config in (ROOT / "flow" / "platform.mk",
                   ROOT / "flow" / level / "config.mk"):
        for name in pattern.findall(config.read_text()):
            stages.setdefault(name, None)
    return {name: value for name, value in stages.items()
            if name not in IGNORED}


def variable_values(level, cores, overrides, names):
    text = orfs_make(level, cores, overrides,
                     [f"print-{name}" for name in sorted(names)], capture=True)
    values = {}
    for line in text.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.strip()
    return values


def file_digest(path, cache):
    if path in cache:
        return cache[path]
    resolved = path.resolve()
    if ROOT in resolved.parents:
        digest = hashlib.sha256(resolved.read_bytes()).hexdigest()
    else:
        # Kit and tool files do not change under a checkout
        status = resolved.stat()
        digest = f"{status.st_size}:{int(status.st_mtime)}"
    cache[path] = digest
    return digest


def stage_inputs(level, stage, orfs_stage, names, values, previous, cache):
    inputs = {"stage": stage, "previous": previous}
    if stage == "eco":
        # The ECO's own settings, which this script hands to scripts/eco.mk
        inputs["eco settings"] = {"ECO_HOLD_MARGIN": ECO_HOLD_MARGIN[level],
                                  "ECO_TRIGGER": ECO_TRIGGER[level],
                                  "ECO_CLOCK_SLEW": ECO_CLOCK_SLEW}
    for path in SCRIPTS.get(stage, []) + SCRIPTS.get((level, stage), []):
        inputs[f"file {path}"] = file_digest(path, cache)
    for name, stages in names.items():
        if name not in values:
            continue
        if stages and "All stages" not in stages and orfs_stage not in stages:
            continue
        if name in LATE and orfs_stage == "synth":
            continue
        if name in VIEWS_ONLY and stage != "views":
            continue
        value = values[name]
        inputs[f"var {name}"] = value
        for token in value.split():
            path = Path(token)
            if path.is_absolute() and path.is_file():
                inputs[f"file {token}"] = file_digest(path, cache)
    return inputs


def view_commands(level):
    script = ROOT / "flow" / "scripts" / "write_views.tcl"
    return [
        ["run", f"RUN_SCRIPT={script}", f"RUN_LOG_NAME_STEM=views_{corner}",
         f"CORNERS={corner}", f"VIEW_CORNER={corner}", "VIEW_SOURCE=6_final"]
        for corner in ("slow", "fast", "typical")
    ]


def eco_stage(level, cores, overrides):
    # The ECO's make file runs ORFS itself, on a variant of its own, and
    # takes the source variant's place only where it changed the level
    command = ["make", "--no-print-directory", "-f", str(ROOT / "scripts" / "eco.mk"),
               "eco-flow", f"LEVEL={level}", f"NUM_CORES={cores}",
               f"ECO_HOLD_MARGIN={ECO_HOLD_MARGIN[level]}", f"ECO_TRIGGER={ECO_TRIGGER[level]}", f"ECO_CLOCK_SLEW={ECO_CLOCK_SLEW}"] + overrides
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    return subprocess.run(command, cwd=ROOT, env=environment).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("stage", choices=[entry[0] for entry in STAGES])
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--force", choices=[entry[0] for entry in STAGES])
    parser.add_argument("overrides", nargs="*", help="VAR=VALUE for ORFS")
    arguments = parser.parse_args()

    level = arguments.level
    work = ROOT / "build" / level
    results = work / "results" / "asap7" / level / "base"
    stamps = work / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)

    names = variable_names(level)
    values = variable_values(level, arguments.cores, arguments.overrides, names)
    cache = {}

    previous = ""
    forced = False
    tainted = False
    for stage, orfs_stage, targets, result in STAGES:
        inputs = stage_inputs(level, stage, orfs_stage, names, values, previous, cache)
        digest = hashlib.sha256(
            json.dumps(inputs, sort_keys=True).encode()).hexdigest()
        stamp = stamps / f"{stage}.json"
        forced = forced or arguments.force == stage

        recorded = json.loads(stamp.read_text()) if stamp.exists() else {}
        output = results / result if result else work / "views"
        current = (recorded.get("hash") == digest and output.exists()
                   and not forced and not tainted)
        if current:
            print(f"[stage] {level} {stage}: up to date")
        else:
            changed = sorted(key for key in set(inputs) | set(recorded.get("inputs", {}))
                             if inputs.get(key) != recorded.get("inputs", {}).get(key))
            reason = "forced" if forced else ", ".join(changed[:8]) or "no stamp"
            print(f"[stage] {level} {stage}: running ({reason})", flush=True)
            stamp.unlink(missing_ok=True)
            start = time.time()
            if stage == "eco":
                failed = eco_stage(level, arguments.cores, arguments.overrides)
            else:
                commands = [targets] if targets else view_commands(level)
                failed = any(orfs_make(level, arguments.cores, arguments.overrides, command)
                             for command in commands)
            if failed:
                print(f"[stage] {level} {stage}: FAILED", file=sys.stderr)
                return 1
            elapsed = time.time() - start
            # A file edited while the stage ran leaves this stage and every
            # later one without a stamp, so that the next run takes them again.
            after = stage_inputs(level, stage, orfs_stage, names, values, previous, {})
            if after != inputs:
                print(f"[stage] {level} {stage}: inputs changed during the run, "
                      "later stages run unstamped", file=sys.stderr)
                tainted = True
            if not tainted:
                stamp.write_text(json.dumps({"hash": digest, "inputs": inputs},
                                            indent=1, sort_keys=True))
            with open(stamps / "runtimes.log", "a") as log:
                log.write(f"{time.strftime('%Y-%m-%d %H:%M:%S')} {stage} "
                          f"{elapsed:.0f} s, {arguments.cores} threads\n")
            print(f"[stage] {level} {stage}: done in {elapsed:.0f} s")
        if stage in LINKS:
            target, name = LINKS[stage]
            link = work / name
            link.unlink(missing_ok=True)
            link.symlink_to(results / target)
        previous = digest
        if stage == arguments.stage:
            return 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
