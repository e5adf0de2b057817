#!/usr/bin/env python3
"""Hand-off set of vpu_quad and vpu_top for the chip team, with its manifest."""

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
LEVELS = ["vpu_quad", "vpu_top"]
CORNERS = {"slow": "ss_100C_1v60", "typical": "tt_025C_1v80", "fast": "ff_n40C_1v95"}
MODES = ["func", "shift"]
MODE_VARIABLE = {"vpu_quad": "TIMING_MODE", "vpu_top": "VPU_MODE"}
LEVEL_TARGET = {"vpu_quad": "make quad-final", "vpu_top": "make vpu_top-final"}
SIGNOFF_TARGET = {"vpu_quad": "make signoff-quad", "vpu_top": "make signoff-top"}
ABSTRACT_TARGET = "make quad-abstract QUAD_ABSTRACT_SOURCE=6_final"
FLAT_TARGET = "make flat-timing"
HANDOFF_TARGET = "make handoff"

# DEF and both netlists from the routed database. Cells without a signal pin
# (fill, taps, decaps) are left out of both netlists.
WRITE_VIEWS = """\
read_db $::env(HANDOFF_ODB)
if {[[ord::get_db] hasHierarchy]} {
    error "$::env(HANDOFF_ODB) keeps its hierarchy, which this script does not write"
}
set block [ord::get_db_block]
if {[$block getName] ne $::env(HANDOFF_LEVEL)} {
    error "$::env(HANDOFF_ODB) holds [$block getName], not $::env(HANDOFF_LEVEL)"
}
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $physical [$master getName]]} continue
    set signals 0
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { dict set physical [$master getName] 1 }
}
puts "handoff: cells left out of the netlists: [lsort [dict keys $physical]]"
write_def $::env(HANDOFF_OUT).def
write_verilog -remove_cells [dict keys $physical] $::env(HANDOFF_OUT).v
write_verilog -include_pwr_gnd -remove_cells [dict keys $physical] $::env(HANDOFF_OUT).pg.v
"""

# One SDC per mode: the mode variable that sign-off sets, then the constraint
# set itself. OpenSTA's read_sdc evaluates a file line by line, so a wrapper
# could not find the file beside it through info script.
MODE_HEADER = """\
# {level}, mode {mode}, for the routed views
# The port budgets count from the mean clock arrival, which at_mean_arrival
# measures only on propagated clocks, as sign-off times them. Read the SPEF
# before this file.
set ::{variable} {mode}
set ::clock_tree_built 1

"""


def fail(text):
    sys.exit(f"handoff: FAIL {text}")


def git(*arguments):
    return subprocess.run(["git", "-C", str(PROJECT), *arguments], capture_output=True, text=True, check=True).stdout


def commit_label():
    head = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line.strip()]
    if changed:
        return f"{head}-dirty", f"{head}, tree dirty (tracked files changed: {len(changed)})"
    return head, f"{head}, tree clean"


def modified(path):
    stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def head_text(path, size=4096):
    with open(path, "rb") as stream:
        return stream.read(size).decode("latin-1")


# Inputs
# Each entry: source, place in the hand-off, make target, and a check of its
# first bytes that catches a file of the wrong level or kind.
def gather(arguments):
    inputs = []

    def add(source, place, target, pattern=None):
        inputs.append({"source": Path(source), "place": place, "target": target, "pattern": pattern})

    for level in LEVELS:
        add(arguments.results[level] / "6_final.gds", f"{level}/{level}.gds", LEVEL_TARGET[level])
        add(arguments.results[level] / "6_final.odb", f"{level}/{level}.odb", LEVEL_TARGET[level])
        add(arguments.signoff / level / "report.json", None, SIGNOFF_TARGET[level])
        for name in CORNERS.values():
            add(arguments.signoff / level / "parasitics" / f"{name}.spef", f"{level}/parasitics/{level}_{name}.spef",
                SIGNOFF_TARGET[level], rf'\*DESIGN "{level}"')

    add(arguments.quad_results / "vpu_quad.lef", "vpu_quad/vpu_quad.lef", ABSTRACT_TARGET, r"MACRO vpu_quad\b")
    for corner in CORNERS:
        add(arguments.quad_results / f"vpu_quad_{corner}.lib", f"vpu_quad/lib/vpu_quad_{corner}.lib", ABSTRACT_TARGET,
            rf"library \(vpu_quad_{corner}\)")

    for level in LEVELS:
        add(PROJECT / "constraints" / f"{level}.sdc", f"{level}/constraints/{level}.sdc", HANDOFF_TARGET)

    for corner in ["slow", "fast"]:
        add(arguments.flat / f"flat_timing_{corner}.log", f"flat_timing/flat_timing_{corner}.log", FLAT_TARGET)
    return inputs


def check_inputs(inputs):
    missing = [entry["source"] for entry in inputs
               if not entry["source"].is_file() or entry["source"].stat().st_size == 0]
    for path in missing:
        print(f"handoff: missing or empty {path}")
    if missing:
        fail(f"{len(missing)} of {len(inputs)} inputs missing, nothing written")
    for entry in inputs:
        if entry["pattern"] and not re.search(entry["pattern"], head_text(entry["source"])):
            fail(f"{entry['source']} does not start as expected ({entry['pattern']})")


# Sign-off state
# The hand-off takes each level's routed database as sign-off read it: the
# database, its GDS, the SDC and, for the top, the quad's GDS and Liberty views
# must hash as in the level's report, since the SPEF files come from that
# run's own extraction.
def level_state(arguments, inputs):
    by_source = {entry["source"].resolve(): entry for entry in inputs}
    states = {}
    for level in LEVELS:
        report_path = arguments.signoff / level / "report.json"
        try:
            report = json.loads(report_path.read_text())
        except ValueError as error:
            fail(f"{report_path} cannot be read ({error})")
        if report.get("top") != level:
            fail(f"{report_path} is the report of {report.get('top')}, not {level}")
        with open(PROJECT / "signoff" / f"{level}.toml", "rb") as stream:
            configuration = tomllib.load(stream)
        database = arguments.results[level] / "6_final.odb"
        compared = {configuration["files"]["odb"]: database,
                    configuration["files"]["gds"]: arguments.results[level] / "6_final.gds"}
        for mode in configuration.get("mode", []):
            for name in mode["sdc"]:
                compared[name] = PROJECT / name
        for macro in configuration.get("macro", []):
            if macro.get("name") != "vpu_quad":
                continue
            compared[macro["gds"]] = arguments.quad_results / "6_final.gds"
            for corner, name in macro["lib"].items():
                compared[name] = arguments.quad_results / f"vpu_quad_{corner}.lib"
        for key, path in compared.items():
            recorded = report.get("inputs", {}).get(key)
            if recorded is None:
                fail(f"{report_path} records no hash of {key}")
            entry = by_source[path.resolve()]
            entry["sha256"] = entry.get("sha256") or sha256(path)
            if entry["sha256"] != recorded:
                fail(f"{path} differs from the {key} that sign-off of {level} read ({report_path})")

        verdict = report.get("verdict", "none")
        not_run = report.get("not_run", [])
        run = "whole run" if not not_run else f"run without {', '.join(not_run)}"
        if verdict == "PASS" and not not_run:
            state = f"signed off: SIGNOFF PASS, {run}"
        else:
            state = f"not signed off: sign-off verdict {verdict}, {run}; the best routed database is the one sign-off read"
        states[level] = f"{state} ({database}, report of {modified(report_path)})"
    return states


# Flat timing is run on sign-off's netlists and SPEF of both levels, so its
# reports must be newer than either routed database and hold both verdicts.
def check_flat(arguments):
    databases = [arguments.quad_results / "6_final.odb", arguments.top_results / "6_final.odb"]
    for corner in ["slow", "fast"]:
        log = arguments.flat / f"flat_timing_{corner}.log"
        if not re.search(rf"^flat_timing: (PASS|FAIL) {corner}\b", log.read_text(errors="replace"), re.M):
            fail(f"{log} has no verdict for the {corner} corner")
        for database in databases:
            if log.stat().st_mtime < database.stat().st_mtime:
                fail(f"{log} ({modified(log)}) is older than {database} ({modified(database)})")


def copy(entry, out):
    target = out / entry["place"]
    target.parent.mkdir(parents=True, exist_ok=True)
    digest = hashlib.sha256()
    with open(entry["source"], "rb") as source, open(target, "wb") as copy_stream:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
            copy_stream.write(block)
    if entry.get("sha256") and entry["sha256"] != digest.hexdigest():
        fail(f"{entry['source']} changed while it was copied")
    shutil.copystat(entry["source"], target)
    return digest.hexdigest()


def write_views(level, database, out, log_dir):
    script = log_dir / "write_views.tcl"
    script.write_text(WRITE_VIEWS)
    environment = dict(os.environ, HANDOFF_ODB=str(database), HANDOFF_LEVEL=level, HANDOFF_OUT=str(out / level / level))
    log = log_dir / f"write_views_{level}.log"
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    if result.returncode != 0 or re.search(r"^\[?ERROR|^Error", text, re.M):
        fail(f"writing DEF and netlists of {level} failed, see {log}")
    for suffix in [".def", ".v", ".pg.v"]:
        path = out / level / f"{level}{suffix}"
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"openroad wrote no {path}, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--quad-results", type=Path, required=True)
    parser.add_argument("--top-results", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's output folders of both levels")
    parser.add_argument("--flat", type=Path, required=True, help="the flat timing run's logs")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    for name in ["quad_results", "top_results", "signoff", "flat", "out"]:
        setattr(arguments, name, getattr(arguments, name).absolute())
    arguments.results = {"vpu_quad": arguments.quad_results, "vpu_top": arguments.top_results}

    out = arguments.out
    sources = [path.resolve() for path in
               [arguments.quad_results, arguments.top_results, arguments.signoff, arguments.flat, PROJECT / "constraints"]]
    resolved = out.resolve()
    if any(resolved == source or resolved in source.parents or source in resolved.parents for source in sources):
        fail(f"{out} overlaps an input folder")
    if out.exists() and any(out.iterdir()) and not (out / "manifest.txt").exists():
        fail(f"{out} holds files of something other than a hand-off")

    # A failed run leaves no hand-off folder behind, at most the partial one
    # with its logs.
    shutil.rmtree(out, ignore_errors=True)
    partial = out.with_name(out.name + ".partial")
    shutil.rmtree(partial, ignore_errors=True)

    inputs = gather(arguments)
    check_inputs(inputs)
    states = level_state(arguments, inputs)
    check_flat(arguments)
    commit, commit_text = commit_label()

    partial.mkdir(parents=True)
    log_dir = partial / "logs"
    log_dir.mkdir()
    rows = []
    for entry in inputs:
        if entry["place"] is None:
            continue
        digest = copy(entry, partial)
        rows.append((entry["place"], digest, entry["target"], f"copy of {entry['source']}, {modified(entry['source'])}"))

    for level in LEVELS:
        write_views(level, partial / level / f"{level}.odb", partial, log_dir)
        for suffix in [".def", ".v", ".pg.v"]:
            place = f"{level}/{level}{suffix}"
            rows.append((place, sha256(partial / place), HANDOFF_TARGET, f"openroad from {level}/{level}.odb"))
        rows.append((f"logs/write_views_{level}.log", sha256(log_dir / f"write_views_{level}.log"), HANDOFF_TARGET, "openroad log"))
        for mode in MODES:
            place = f"{level}/constraints/{level}_{mode}.sdc"
            text = MODE_HEADER.format(level=level, mode=mode, variable=MODE_VARIABLE[level])
            (partial / place).write_text(text + (PROJECT / "constraints" / f"{level}.sdc").read_text())
            rows.append((place, sha256(partial / place), HANDOFF_TARGET, f"constraints/{level}.sdc with {MODE_VARIABLE[level]} = {mode}"))
    rows.append(("logs/write_views.tcl", sha256(log_dir / "write_views.tcl"), HANDOFF_TARGET, "openroad script"))

    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    header = [
        "Owatonna-VPU hand-off",
        f"Written by {HANDOFF_TARGET} at {written}, commit {commit_text}.",
        "The commit column is the tree that ran the hand-off. Copied files were made earlier",
        "by the target named in their row, and their source gives the file and its time.",
        "",
    ]
    header += [f"{level}: {states[level]}" for level in LEVELS]
    header += [f"Corners: {', '.join(f'{name} ({corner})' for corner, name in CORNERS.items())}.", ""]
    with open(partial / "manifest.txt", "w") as manifest:
        manifest.write("\n".join(header) + "\n")
        manifest.write("\t".join(["file", "bytes", "sha256", "target", "commit", "source"]) + "\n")
        for place, digest, target, source in sorted(rows):
            size = (partial / place).stat().st_size
            manifest.write("\t".join([place, str(size), digest, target, commit, source]) + "\n")

    partial.rename(out)
    print("\n".join(f"handoff: {line}" for line in header if line))
    print(f"handoff: {len(rows)} files in {out}, listed in {out / 'manifest.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
