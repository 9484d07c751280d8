#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py
# Flat timing sessions for every corner and mode
# ==============================================================================

import argparse
import concurrent.futures
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "flat_timing.tcl"

# Corner names as sign-off and the kit spell them
CORNER_TOKENS = {
    "slow": ("ss", "slow", "wc"),
    "typical": ("tt", "typical", "tc"),
    "fast": ("ff", "fast", "bc"),
}

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1
# (SE in shift), because its clock arcs carry a 'when' condition, so the gated
# registers would go untimed. Run-time copies of the Liberty without that
# condition time them, as sign-off does.
ICG_CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')


class CannotRun(Exception):
    pass


def say(text):
    print(f"{Path(sys.argv[0]).stem}: {text}", flush=True)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def relative(path):
    """The path from the project's root, through build's symlink unresolved."""
    absolute = os.path.abspath(path)
    if absolute.startswith(str(ROOT) + os.sep):
        return os.path.relpath(absolute, ROOT)
    return str(path)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def corner_file(folder, corner):
    """The one SPEF in folder whose name carries the corner's token."""
    matches = []
    for spef in sorted(folder.glob("*.spef")):
        words = re.split(r"[^a-z]+", spef.stem.lower())
        if any(token in words for token in CORNER_TOKENS[corner]):
            matches.append(spef)
    if len(matches) > 1:
        raise CannotRun(f"{folder} has {len(matches)} SPEF files for the {corner} corner")
    return matches[0] if matches else None


def signoff_constraints(signoff_out, netlist, modes, corners):
    """The constraints that the top's sign-off applied, by mode and corner."""
    signoff_out = Path(signoff_out)
    timing = signoff_out / "timing"
    found = {}
    for mode in modes:
        for corner in corners:
            folders = [folder for folder in sorted((timing / mode).glob("*"))
                       if folder.is_dir() and folder.name.lower() in CORNER_TOKENS[corner]]
            if len(folders) > 1:
                raise CannotRun(f"{relative(timing / mode)} has {len(folders)} folders for the {corner} corner")
            sdc = folders[0] / "effective.sdc" if folders else None
            if sdc is None or not sdc.is_file():
                raise CannotRun(f"{relative(timing / mode)} has no effective.sdc for the {corner} corner, "
                                f"and flat timing takes the top's port budgets only from the constraints sign-off applied")
            found[(mode, corner)] = sdc

    # The run must have timed this netlist, and with a run record, the
    # committed constraints
    applied = signoff_out / "layout" / "final.v"
    if not applied.is_file():
        raise CannotRun(f"{relative(applied)} does not exist, so the sign-off constraints cannot be matched to the netlist")
    if digest(applied) != digest(netlist):
        raise CannotRun(f"the sign-off run in {relative(signoff_out)} was made on another netlist than {relative(netlist)}")
    report = signoff_out / "report.json"
    if report.is_file():
        try:
            inputs = json.loads(report.read_text()).get("inputs", {})
        except (OSError, ValueError) as error:
            raise CannotRun(f"{report} cannot be read: {error}")
        for mode in modes:
            key = relative(ROOT / "constraints" / f"deodar_jtx_{mode}.sdc")
            if key not in inputs:
                raise CannotRun(f"{relative(report)} does not list {key} among its inputs")
            if inputs[key] != digest(ROOT / key):
                raise CannotRun(f"the sign-off run in {relative(signoff_out)} applied another {key}")
    else:
        say(f"deodar_jtx: {relative(signoff_out)} has no report.json, so its constraints are matched by the netlist alone")
    say(f"deodar_jtx: constraints as applied by the sign-off run in {relative(signoff_out)}")
    return found


def level_inputs(name, signoff_out, results, odb, corners):
    """Netlist and a SPEF for each corner: the sign-off run's, else the flow's."""
    signoff_out = Path(signoff_out)
    results = Path(results)
    report = signoff_out / "report.json"
    netlist = signoff_out / "layout" / "final.v"
    if report.is_file() and netlist.is_file() and (signoff_out / "parasitics").is_dir():
        try:
            inputs = json.loads(report.read_text()).get("inputs", {})
        except (OSError, ValueError) as error:
            raise CannotRun(f"{report} cannot be read: {error}")
        key = relative(odb)
        if key not in inputs:
            raise CannotRun(f"{report} does not list {key} among its inputs")
        if not Path(odb).is_file():
            raise CannotRun(f"database {odb} does not exist")
        if inputs[key] != digest(odb):
            raise CannotRun(f"the sign-off run in {relative(signoff_out)} was made on another {key}")
        spefs = {corner: corner_file(signoff_out / "parasitics", corner) for corner in corners}
        missing = [corner for corner, spef in spefs.items() if spef is None]
        if missing:
            raise CannotRun(f"{relative(signoff_out)}/parasitics has no SPEF for {' '.join(missing)}")
        say(f"{name}: netlist and parasitics of the sign-off run in {relative(signoff_out)}")
        return netlist, spefs

    # ASAP7 has one set of extraction rules, so the flow's SPEF serves every corner.
    netlist = results / "6_final.v"
    spef = results / "6_final.spef"
    for path in (netlist, spef):
        if not path.is_file():
            raise CannotRun(f"{name}: no sign-off run in {relative(signoff_out)}, and {relative(path)} does not exist")
        if Path(odb).is_file() and path.stat().st_mtime < Path(odb).stat().st_mtime:
            raise CannotRun(f"{name}: {relative(path)} is older than {relative(odb)}")
    say(f"{name}: no sign-off parasitics in {relative(signoff_out)}; flow netlist and SPEF from {relative(results)}")
    return netlist, {corner: spef for corner in corners}


def liberty_copies(libraries, work):
    """Each Liberty file, or a copy without the ICG arc condition."""
    folder = work / "liberty"
    folder.mkdir(parents=True, exist_ok=True)
    result = []
    for library in libraries:
        source = Path(library)
        if not source.is_file():
            raise CannotRun(f"Liberty {library} does not exist")
        copy = folder / source.name.removesuffix(".gz")
        if copy.is_file() and copy.stat().st_mtime >= source.stat().st_mtime:
            result.append(str(copy))
            continue
        opener = gzip.open if source.suffix == ".gz" else open
        with opener(source, "rt") as handle:
            lines = handle.readlines()
        kept = [line for line in lines if not ICG_CONDITION.match(line)]
        if len(kept) == len(lines):
            result.append(str(source))
            continue
        copy.write_text("".join(kept))
        result.append(str(copy))
    return result


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
def run_session(command, environment, log, timeout, prefix, verdict):
    """One tool session; passes only on its own PASS verdict as the last line."""
    start = time.time()
    try:
        with open(log, "w") as handle:
            process = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                     stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        status = process.returncode
    except subprocess.TimeoutExpired:
        return False, [f"timed out after {timeout} s"]
    except OSError as error:
        return False, [f"{command[0]} did not start: {error}"]

    lines = log.read_text(errors="replace").splitlines()
    misses = [line[len(f"{prefix}: FAIL "):] for line in lines if line.startswith(f"{prefix}: FAIL ")]
    verdicts = [line for line in lines if line.startswith(f"{verdict} ")]
    minutes = (time.time() - start) / 60
    if not verdicts or lines[-1] != verdicts[-1]:
        return False, misses + [f"no verdict line (exit {status}, {minutes:.1f} min)"]
    if status != 0:
        misses.append(f"{command[0]} exited with {status}")
    return verdicts[-1].startswith(f"{verdict} PASS") and status == 0 and not misses, misses


def main():
    parser = argparse.ArgumentParser(description="Flat timing of deodar_jtx with its lanes")
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--lane-signoff", required=True)
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--lane-results", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--lane-odb", required=True)
    parser.add_argument("--libs-slow", default="")
    parser.add_argument("--libs-typical", default="")
    parser.add_argument("--libs-fast", default="")
    parser.add_argument("--memory-lib", required=True)
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    corners = args.corners.split()
    modes = args.modes.split()
    libraries = {"slow": args.libs_slow, "typical": args.libs_typical, "fast": args.libs_fast}

    try:
        if not corners or not modes:
            raise CannotRun("no corner or no mode to time")
        for corner in corners:
            if corner not in CORNER_TOKENS:
                raise CannotRun(f"unknown corner {corner}")
            if not libraries[corner].split():
                raise CannotRun(f"no Liberty files for the {corner} corner")
        lane_netlist, lane_spefs = level_inputs("jtx_lane", args.lane_signoff, args.lane_results, args.lane_odb, corners)
        top_netlist, top_spefs = level_inputs("deodar_jtx", args.top_signoff, args.top_results, args.top_odb, corners)
        # Port budgets take the reference registers that the top's sign-off
        # chose with the lanes as macros. The committed constraints, read flat,
        # would take the mean over the lanes' registers too.
        constraints = signoff_constraints(args.top_signoff, top_netlist, modes, corners)
        sessions = []
        for corner in corners:
            corner_libraries = liberty_copies(libraries[corner].split() + [args.memory_lib], work)
            for mode in modes:
                sessions.append((mode, corner, {
                    "FLAT_CORNER": corner,
                    "FLAT_MODE": mode,
                    "FLAT_LIBS": " ".join(corner_libraries),
                    "FLAT_SDC": str(constraints[(mode, corner)]),
                    "FLAT_TOP_NETLIST": str(top_netlist),
                    "FLAT_LANE_NETLIST": str(lane_netlist),
                    "FLAT_TOP_SPEF": str(top_spefs[corner]),
                    "FLAT_LANE_SPEF": str(lane_spefs[corner]),
                }))
    except (CannotRun, OSError) as error:
        say(f"FAIL cannot run: {error}")
        print("FLAT_TIMING FAIL: cannot run")
        return 1

    say(f"{len(sessions)} sessions, {args.jobs} at a time, logs in {relative(work)}")
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        command = ["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", str(TCL)]
        futures = {pool.submit(run_session, command, environment, work / f"{mode}_{corner}.log", args.timeout,
                               "flat_timing", "FLAT_TIMING"): (mode, corner)
                   for mode, corner, environment in sessions}
        for future in concurrent.futures.as_completed(futures):
            mode, corner = futures[future]
            log = work / f"{mode}_{corner}.log"
            passed, misses = future.result()
            results.append((mode, corner, passed))
            say(f"{mode} {corner}: {'pass' if passed else 'FAIL'} ({relative(log)})")
            for miss in misses:
                say(f"FAIL {mode} {corner}: {miss}")

    failed = [f"{mode} {corner}" for mode, corner, passed in results if not passed]
    if failed:
        print(f"FLAT_TIMING FAIL: {len(failed)} of {len(results)} sessions ({', '.join(sorted(failed))})")
        return 1
    print(f"FLAT_TIMING PASS: {len(results)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
