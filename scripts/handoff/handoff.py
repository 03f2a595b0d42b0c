#!/usr/bin/env python3
# =============================================================================
# handoff.py
# Hand-off views of both levels, read back
# =============================================================================

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
NLDM = PLATFORM / "lib" / "NLDM"
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
SRAM_LIBERTY = NLDM / "fakeram_256x64.lib"

LEVELS = ["physalis_phy", "physalis_top"]
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
FLOW_CORNER = {"SS": "slow", "TT": "typical", "FF": "fast"}

SCRIPTS = ROOT / "scripts" / "handoff"
TIMEOUT = 3600

# Each level's routed results and sign-off folder. --top-results and
# --top-signoff point the top at another database of it (an ECO's).
RESULTS = {level: ROOT / "build" / level / "results" / "asap7" / level / "base" for level in LEVELS}
SIGNOFF = {level: ROOT / "build" / "signoff" / level for level in LEVELS}

# A warning of this kind names an object that was not found
UNMATCHED = re.compile(r"not found|no match|unknown|undefined|not defined|does not exist|"
                       r"cannot find|can't find|unmatched|not a port|not a pin", re.I)
ERROR = re.compile(r"^\s*(\[ERROR|Error\b)|\bError:")
WARNING = re.compile(r"^\s*(\[WARNING|Warning\b)")


def kit_liberty(corner):
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files += [NLDM / f"asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
                  NLDM / f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                  NLDM / f"asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
                  NLDM / f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
                  NLDM / f"asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
    return files + [SRAM_LIBERTY]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(text):
    print(f"handoff: FAIL {text}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Runs and commit
# -----------------------------------------------------------------------------

# The last routed run of each level in the runs table, unless named
def run_numbers(setting):
    runs = {}
    words = setting.split()
    if len(words) == 1 and words[0].isdigit():
        return {level: words[0] for level in LEVELS}
    for word in words:
        level, _, number = word.partition("=")
        if level not in LEVELS or not number.isdigit():
            fail(f"HANDOFF_RUN entry '{word}' is neither a number nor LEVEL=NUMBER")
        runs[level] = number
    table = (ROOT / "runs" / "index.rst").read_text()
    named = set(runs)
    for line in table.splitlines():
        match = re.match(r"^(\d+)\s+(physalis_\w+)\s+routed\b", line)
        if match and match.group(2) in LEVELS and match.group(2) not in named:
            if int(match.group(1)) > int(runs.get(match.group(2), "0")):
                runs[match.group(2)] = match.group(1)
    for level in LEVELS:
        if level not in runs:
            fail(f"no routed run of {level} in runs/index.rst and none in HANDOFF_RUN")
    return runs


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], cwd=ROOT,
                          capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                             capture_output=True, text=True, check=True).stdout.strip()
    return head + ("-modified" if changed else "")


# -----------------------------------------------------------------------------
# Sources of each level
# -----------------------------------------------------------------------------

def sources(level):
    results = RESULTS[level]
    signoff = SIGNOFF[level]
    views = ROOT / "build" / level / "views"
    files = {
        ("database", "-"): results / "6_final.odb",
        ("gds", "-"): results / "6_final.gds",
        ("netlist", "-"): signoff / "layout" / "final.v",
    }
    for corner in CORNERS:
        files[("spef", corner)] = signoff / "parasitics" / f"{corner}.spef"
    if level == "physalis_phy":
        files[("lef", "-")] = views / f"{level}.lef"
        for corner in CORNERS:
            files[("liberty", corner)] = views / f"{level}_{FLOW_CORNER[corner]}.lib"
    return files


# Every copied file that a sign-off run read must be the one it judged
def provenance(level, files):
    report_path = SIGNOFF[level] / "report.json"
    if not report_path.is_file():
        fail(f"{report_path.relative_to(ROOT)} missing: {level} has no sign-off run")
    reports = {}
    for name in LEVELS:
        path = SIGNOFF[name] / "report.json"
        if path.is_file():
            reports[name] = json.loads(path.read_text())
    for (kind, corner), path in files.items():
        if not path.is_file():
            fail(f"{path.relative_to(ROOT)} missing")
        relative = str(path.relative_to(ROOT))
        for name, report in reports.items():
            recorded = report.get("inputs", {}).get(relative)
            if recorded and recorded != sha256(path):
                fail(f"{relative} differs from the file that sign-off of {name} read")
    return reports[level].get("verdict", "none")


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

def session(command, log, environment=None, cwd=ROOT, stdin=None):
    log.parent.mkdir(parents=True, exist_ok=True)
    settings = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL"):
        settings.pop(name, None)
    settings.update({name: str(value) for name, value in (environment or {}).items()})
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=cwd, env=settings, stdout=handle, input=stdin,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT, text=True).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status


# sta -exit evaluates its script a command at a time, which loses the line
# numbers that write_sdc.tcl reads, so each script is sourced from stdin
def sta(script, log, environment, cwd=ROOT):
    launcher = (f"if {{[catch {{source {{{script}}}}} message]}} "
                f"{{ puts \"Error: $message\"; puts $::errorInfo; exit 1 }}\nexit 0\n")
    return session(["sta", "-no_init", "-no_splash"], log, environment, cwd, launcher)


def tool_session(tool, script, log, environment, cwd):
    cwd.mkdir(parents=True, exist_ok=True)
    if tool == "sta":
        return sta(script, log, environment, cwd)
    return session(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", str(script)],
                   log, environment, cwd)


# The top's LEF and Liberty, one corner a session as the partition's
def top_views(work):
    level = "physalis_top"
    results = RESULTS[level]
    home = work / level
    statuses = []
    for corner in ("slow", "fast", "typical"):
        command = ["make", "--no-print-directory", f"--file={FLOW_HOME}/Makefile",
                   f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk", f"WORK_HOME={home}",
                   f"RESULTS_DIR={results}", "FLOW_VARIANT=base", "NUM_CORES=1", "run",
                   f"RUN_SCRIPT={ROOT}/flow/scripts/write_views.tcl",
                   f"RUN_LOG_NAME_STEM=views_{corner}", f"CORNERS={corner}",
                   f"VIEW_CORNER={corner}", "VIEW_SOURCE=6_final"]
        library = home / "views" / f"{level}_{corner}.lib"
        library.unlink(missing_ok=True)
        log = work / "logs" / f"{level}.views.{corner}.log"
        status = session(command, log, {"FLOW_HOME": FLOW_HOME})
        # ORFS pipes the tool through tee, which hides its status
        text = log.read_text(errors="replace")
        if status == 0 and (not library.is_file() or ERROR.search(text)):
            status = "error"
        statuses.append((f"{level} views {corner}", status, log))
    return statuses


def write_sdc(level, mode, out, work, note, partition_views):
    spef = SIGNOFF[level] / "parasitics"
    environment = {
        "HANDOFF_LEVEL": level,
        "HANDOFF_MODE": mode,
        "HANDOFF_SDC": ROOT / "constraints" / f"{level}.{mode}.sdc",
        "HANDOFF_OUTPUT": out / f"{level}.{mode}.sdc",
        "HANDOFF_REFERENCE": work / "reference" / f"{level}.{mode}.sdc",
        "HANDOFF_NETLIST": SIGNOFF[level] / "layout" / "final.v",
        "HANDOFF_NOTE": note,
    }
    for corner in ("SS", "FF"):
        views = [partition_views[corner]] if level == "physalis_top" else []
        environment[f"HANDOFF_LIBERTY_{corner}"] = " ".join(map(str, kit_liberty(corner) + views))
        environment[f"HANDOFF_SPEF_{corner}"] = spef / f"{corner}.spef"
    (work / "reference").mkdir(parents=True, exist_ok=True)
    log = work / "logs" / f"{level}.{mode}.write_sdc.log"
    return [(f"{level} {mode} SDC", sta(SCRIPTS / "write_sdc.tcl", log, environment), log)]


# -----------------------------------------------------------------------------
# Readback
# -----------------------------------------------------------------------------

def readback_sessions(out, work, manifest):
    def find(level, view, where="-"):
        for entry in manifest:
            if entry["level"] == level and entry["view"] == view and entry["where"] == where:
                return out / entry["file"]
        fail(f"MANIFEST lists no {view} {where} of {level}")

    jobs = []
    for level in LEVELS:
        logs = work / "readback"
        jobs.append((f"{level} LEF and Liberty", "openroad", SCRIPTS / "readback_views.tcl",
                     logs / f"{level}.views.log", {
            "READBACK_LEVEL": level,
            "READBACK_TECH_LEF": TECH_LEF,
            "READBACK_LEF": find(level, "lef"),
            "READBACK_LIBERTY": " ".join(str(find(level, "liberty", corner)) for corner in CORNERS),
        }))
        sessions = [(mode, ["SS", "FF"]) for mode in MODES] + [("", ["TT"])]
        for mode, corners in sessions:
            environment = {
                "READBACK_LEVEL": level,
                "READBACK_CORNERS": " ".join(corners),
                "READBACK_WORK": logs,
                "READBACK_NETLIST": find(level, "netlist"),
            }
            for corner in corners:
                environment[f"READBACK_KIT_{corner}"] = " ".join(map(str, kit_liberty(corner)))
                environment[f"READBACK_LIBERTY_{corner}"] = (
                    find("physalis_phy", "liberty", corner) if level == "physalis_top" else "")
                environment[f"READBACK_SPEF_{corner}"] = find(level, "spef", corner)
            if mode:
                environment["READBACK_SDC"] = find(level, "sdc", mode)
                environment["READBACK_REFERENCE"] = work / "reference" / f"{level}.{mode}.sdc"
            name = f"{level} netlist, SPEF {' '.join(corners)}" + (f", SDC {mode}" if mode else "")
            stem = mode or "TT"
            jobs.append((name, "sta", SCRIPTS / "readback_timing.tcl", logs / f"{level}.{stem}.log",
                         environment))
    return jobs


# Errors anywhere, and unmatched-object warnings while a view is read
def judge(name, status, log):
    text = log.read_text(errors="replace") if log.is_file() else ""
    findings = []
    summary = []
    step = "setup"
    warnings = 0
    for line in text.splitlines():
        if line.startswith("readback: step "):
            step = line.split()[2]
            continue
        if line.startswith("readback: FAIL"):
            findings.append(line[len("readback: "):])
        elif line.startswith("readback: ") and line != "readback: done":
            summary.append(line[len("readback: "):])
        if ERROR.search(line):
            findings.append(f"error while reading {step}: {line.strip()}")
        elif WARNING.search(line) and step != "kit":
            warnings += 1
            if UNMATCHED.search(line):
                findings.append(f"unmatched object while reading {step}: {line.strip()}")
    if status != 0:
        findings.append(f"session ended with status {status}")
    if "readback: done" not in text:
        findings.append("session did not finish")
    return {"name": name, "findings": findings, "summary": summary, "warnings": warnings, "log": log}


def readback(out, work, manifest, excerpt, header):
    jobs = readback_sessions(out, work, manifest)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = [(name, log, pool.submit(tool_session, tool, script, log, environment, work / "readback"))
                   for name, tool, script, log, environment in jobs]
        results = [judge(name, future.result(), log) for name, log, future in futures]

    lines = list(header)
    misses = 0
    for result in results:
        verdict = "FAIL" if result["findings"] else "pass"
        lines.append("")
        lines.append(f"{result['name']}: {verdict}, {result['warnings']} other warnings on the views")
        lines += [f"  {text}" for text in result["summary"]]
        lines += [f"  {text}" for text in result["findings"][:12]]
        misses += len(result["findings"])
    lines.append("")
    lines.append(f"readback: {'FAIL, ' + str(misses) + ' findings' if misses else 'PASS'}")
    text = "\n".join(lines) + "\n"
    print(text)
    (out / "readback.txt").write_text(text)
    if excerpt:
        excerpt.write_text(text)
    return misses == 0


# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------

def read_manifest(out):
    path = out / "MANIFEST"
    if not path.is_file():
        fail(f"{path} missing")
    entries = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, level, view, where, run, made_by, digest = line.split()
        entries.append({"file": name, "level": level, "view": view, "where": where,
                        "run": run, "commit": made_by, "sha256": digest})
    return entries


def write_manifest(out, entries, header):
    titles = ("file", "level", "view", "corner/mode")
    widths = [max(len(title), *(len(entry[key]) for entry in entries)) for title, key in
              zip(titles, ("file", "level", "view", "where"))]
    lines = list(header)
    lines.append("# " + "  ".join(title.ljust(width) for title, width in zip(titles, widths))
                 + "  run  commit        sha256")
    for entry in entries:
        lines.append("  " + "  ".join(entry[key].ljust(width) for key, width in
                                      zip(("file", "level", "view", "where"), widths))
                     + f"  {entry['run']:<3}  {entry['commit']:<12}  {entry['sha256']}")
    (out / "MANIFEST").write_text("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", default="", help="one run number, or LEVEL=NUMBER for each level")
    parser.add_argument("--out", default=str(ROOT / "build" / "handoff"))
    parser.add_argument("--work", default=str(ROOT / "build" / "handoff_work"))
    parser.add_argument("--readback-only", action="store_true",
                        help="read back the views that an earlier run listed in MANIFEST")
    parser.add_argument("--excerpt", action="store_true",
                        help="also write the readback summary under runs/")
    parser.add_argument("--top-results", help="the top's ORFS results folder, relative to the root")
    parser.add_argument("--top-signoff", help="the top's sign-off folder, relative to the root")
    arguments = parser.parse_args()
    if arguments.top_results:
        RESULTS["physalis_top"] = ROOT / arguments.top_results
    if arguments.top_signoff:
        SIGNOFF["physalis_top"] = ROOT / arguments.top_signoff

    out = Path(arguments.out).resolve()
    work = Path(arguments.work).resolve()

    if arguments.readback_only:
        manifest = read_manifest(out)
        header = [f"Readback of {out} as listed in its MANIFEST, by scripts/handoff/handoff.py"]
        sys.exit(0 if readback(out, work, manifest, None, header) else 1)

    runs = run_numbers(arguments.run)
    made_by = commit()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    (work / "logs").mkdir(parents=True, exist_ok=True)

    # Copies of the signed-off files
    entries = []
    verdicts = {}
    names = {"database": "{level}.odb", "gds": "{level}.gds", "netlist": "{level}.v",
             "lef": "{level}.lef", "spef": "{level}_{where}.spef", "liberty": "{level}_{where}.lib"}
    for level in LEVELS:
        files = sources(level)
        verdicts[level] = provenance(level, files)
        for (view, where), path in files.items():
            name = names[view].format(level=level, where=where)
            shutil.copyfile(path, out / name)
            entries.append({"file": name, "level": level, "view": view, "where": where,
                            "run": runs[level], "commit": made_by})

    # Top views and the stand-alone SDC of each level and mode
    partition_views = {corner: out / f"physalis_phy_{corner}.lib" for corner in CORNERS}
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs.append(pool.submit(top_views, work))
        for level in LEVELS:
            for mode in MODES:
                note = (f"Generated by scripts/handoff/write_sdc.tcl from constraints/{level}.{mode}.sdc\n"
                        f"on the final netlist of run {runs[level]} (commit {made_by}), with its\n"
                        f"parasitics at SS and FF. Times in ps, capacitance in fF. A budget that counts\n"
                        f"from the mean clock arrival names the register nearest that mean at both\n"
                        f"corners as its -reference_pin.")
                jobs.append(pool.submit(write_sdc, level, mode, out, work, note, partition_views))
        statuses = [status for job in jobs for status in job.result()]
    for name, status, log in statuses:
        if status != 0:
            fail(f"{name} stopped ({status}), see {log}")

    level = "physalis_top"
    views = work / level / "views"
    shutil.copyfile(views / f"{level}.lef", out / f"{level}.lef")
    entries.append({"file": f"{level}.lef", "level": level, "view": "lef", "where": "-",
                    "run": runs[level], "commit": made_by})
    for corner in CORNERS:
        shutil.copyfile(views / f"{level}_{FLOW_CORNER[corner]}.lib", out / f"{level}_{corner}.lib")
        entries.append({"file": f"{level}_{corner}.lib", "level": level, "view": "liberty",
                        "where": corner, "run": runs[level], "commit": made_by})
    for level in LEVELS:
        for mode in MODES:
            entries.append({"file": f"{level}.{mode}.sdc", "level": level, "view": "sdc",
                            "where": mode, "run": runs[level], "commit": made_by})

    for entry in entries:
        entry["sha256"] = sha256(out / entry["file"])
    order = ["database", "gds", "lef", "liberty", "netlist", "spef", "sdc"]
    entries.sort(key=lambda entry: (LEVELS.index(entry["level"]), order.index(entry["view"]), entry["where"]))
    header = [
        "# MANIFEST of the Physalis-LL hand-off, written by scripts/handoff/handoff.py",
        *[f"# {level}: run {runs[level]}, sign-off verdict {verdicts[level]}" for level in LEVELS],
        "# Database, GDS, netlist and SPEF are copies of the run's sign-off inputs and",
        "# results. The commit is the checkout that wrote the hand-off.",
    ]
    write_manifest(out, entries, header)

    excerpt = None
    if arguments.excerpt:
        excerpt = ROOT / "runs" / f"handoff-readback-run{runs['physalis_phy']}-run{runs['physalis_top']}.txt"
    readback_header = [
        "Hand-off readback, written by scripts/handoff/handoff.py (make handoff)",
        f"physalis_phy run {runs['physalis_phy']}, physalis_top run {runs['physalis_top']}, commit {made_by}",
        "Each view read once in a fresh session: LEF and Liberty in OpenROAD,",
        "netlist, SPEF and each mode's SDC in OpenSTA. An error, or a warning of an",
        "unmatched object while a view is read, fails the readback.",
    ]
    if not readback(out, work, read_manifest(out), excerpt, readback_header):
        fail("readback found errors, see build/handoff/readback.txt")
    print(f"handoff: {len(entries)} files in {out}")


if __name__ == "__main__":
    main()
