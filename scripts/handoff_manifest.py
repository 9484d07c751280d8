#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py
# Manifest of the hand-off views
# ==============================================================================

import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

import handoff_inputs as inputs

ROOT = Path(__file__).resolve().parent.parent
COLUMNS = ["file", "level", "view", "mode", "corner", "bytes", "sha256", "source", "run", "verdict",
           "commit", "tree", "note"]
CORNERS = ("slow", "typical", "fast")

NOTES = {
    "gds": "routed layout",
    "lef": "abstract",
    "liberty": "timing model",
    "netlist": "routed netlist without supply pins and physical-only cells (write_verilog)",
    "netlist-pg": "routed netlist with supply pins and physical-only cells (write_verilog -include_pwr_gnd)",
    "spef": "extraction that sign-off timed",
    "sdc": "as committed; it sources /opt/signoff/sdc.tcl for at_mean_arrival, so the flat values are in the applied SDC",
    "sdc-applied": "constraints as applied in openroad (write_sdc), times in ps",
}


class CannotRun(Exception):
    pass


def say(text):
    print(f"handoff_manifest: {text}", flush=True)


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


def source_commit(path, tree):
    """The commit that the build started from, checked against the tree at the start and now."""
    try:
        record = json.loads(Path(path).read_text())
        commit, changed = record["commit"], record["changed"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"source record {relative(path)} cannot be read: {error}")
    if not isinstance(commit, str) or not isinstance(changed, list):
        raise CannotRun(f"source record {relative(path)} has no commit or no list of changed files")
    if changed:
        raise CannotRun(f"design inputs differed from commit {commit} when the build started: "
                        f"{inputs.listing(changed)}")
    try:
        changed = inputs.design_changes(tree, commit)
    except inputs.CannotRun as error:
        raise CannotRun(str(error))
    if changed:
        raise CannotRun(f"design inputs differ from commit {commit}, which the build started from: "
                        f"{inputs.listing(changed)}")
    return commit


# ------------------------------------------------------------------------------
# Clock arrivals in an applied SDC
# ------------------------------------------------------------------------------
LATENCY = re.compile(r"set_clock_latency -source(?P<flags>(?: -(?:early|late|rise|fall|min|max))*) +"
                     r"(?P<value>-?[\d.]+) +(?:-clock \[get_clocks \{(?P<clock>[^}]+)\}\] +)?"
                     r"\[get_(?P<kind>clocks|ports) \{(?P<targets>[^}]+)\}\]")


def clock_arrivals(sdc):
    """Source latency at each clock port, by port and clock, in ps."""
    lines = re.sub(r"\\\n\s*", " ", sdc.read_text()).splitlines()
    sources = {}
    arrivals = {}
    for line in lines:
        if line.startswith("create_clock "):
            name = re.search(r" -name (\S+)", line)
            ports = [port for group in re.findall(r"\[get_ports \{([^}]+)\}\]", line) for port in group.split()]
            if not name or not ports:
                raise CannotRun(f"{relative(sdc)}: clock not parsed: {line}")
            sources[name.group(1)] = ports
            for port in ports:
                arrivals.setdefault((port, name.group(1)), [])
    for line in lines:
        if not line.startswith("set_clock_latency") or " -source" not in line:
            continue
        found = LATENCY.fullmatch(line.strip())
        if not found:
            raise CannotRun(f"{relative(sdc)}: clock latency not parsed: {line}")
        value = float(found.group("value"))
        targets = found.group("targets").split()
        if found.group("kind") == "clocks":
            for clock in targets:
                if clock not in sources:
                    raise CannotRun(f"{relative(sdc)}: latency of {clock}, which has no source port")
                for port in sources[clock]:
                    arrivals[(port, clock)].append(value)
        else:
            clock = found.group("clock")
            if clock is None:
                raise CannotRun(f"{relative(sdc)}: port latency without a clock: {line}")
            for port in targets:
                arrivals.setdefault((port, clock), []).append(value)
    if not arrivals:
        raise CannotRun(f"{relative(sdc)} defines no clock on a port")
    return arrivals


def figure(values):
    if not values:
        return "none"
    low, high = min(values), max(values)
    return f"{low:g} ps" if low == high else f"{low:g} to {high:g} ps"


def arrival_text(arrivals):
    return ", ".join(f"{port} {figure(values)} ({clock})" for (port, clock), values in sorted(arrivals.items()))


# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------
def library_name(path):
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle):
            found = re.match(r"\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
            if found:
                return found.group(1)
            if number > 200:
                break
    raise CannotRun(f"{relative(path)} has no library line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", required=True, help="the commit record written at the start of the build")
    parser.add_argument("--tree", default=str(ROOT), help="the checkout that built the views")
    parser.add_argument("--record", action="append", default=[], metavar="LEVEL=JSON",
                        help="the sign-off run record of a level")
    parser.add_argument("--arrivals", metavar="LEVEL", default="jtx_lane",
                        help="the level whose pin arrivals are stated")
    parser.add_argument("entries", nargs="+", metavar="FILE|LEVEL|VIEW|MODE|CORNER|SOURCES")
    args = parser.parse_args()

    try:
        head = source_commit(args.source, args.tree)
        handoff = Path(args.handoff_dir)
        records = {}
        for item in args.record:
            level, _, path = item.partition("=")
            try:
                records[level] = json.loads(Path(path).read_text())
            except (OSError, ValueError) as error:
                raise CannotRun(f"run record {path} of {level} cannot be read: {error}")

        entries = []
        for entry in args.entries:
            fields = entry.split("|")
            if len(fields) != 6:
                raise CannotRun(f"entry not parsed: {entry}")
            path, level, view, mode, corner, sources = fields
            if view not in NOTES:
                raise CannotRun(f"entry of unknown view {view}: {entry}")
            if level not in records:
                raise CannotRun(f"no sign-off run record for {level}")
            path = Path(path)
            if not path.is_file() or path.stat().st_size == 0:
                raise CannotRun(f"{relative(path)} is missing or empty")
            entries.append((path, level, view, mode, corner, sources))

        # Nothing else may lie in the hand-off folder
        listed = {path.resolve() for path, *_ in entries} | {Path(args.out).resolve()}
        stray = sorted(relative(path) for path in handoff.rglob("*") if path.is_file() and path.resolve() not in listed)
        if stray:
            raise CannotRun(f"{len(stray)} files in {relative(handoff)} are not in the hand-off: {', '.join(stray[:5])}")

        # Pin arrivals that the level's constraints assume, by mode and corner
        arrivals = {}
        for path, level, view, mode, corner, _ in entries:
            if view == "sdc-applied" and level == args.arrivals:
                arrivals[(mode, corner)] = clock_arrivals(path)
        for (mode, corner), found in sorted(arrivals.items()):
            say(f"{args.arrivals} {mode} {corner}: clock arrival at the pins: {arrival_text(found)}")

        rows = []
        for path, level, view, mode, corner, sources in entries:
            record = records[level]
            if view == "spef":
                if corner not in record.get("spef", {}):
                    raise CannotRun(f"the run record of {level} names no {corner} SPEF")
                source = record["spef"][corner]
            else:
                source = ", ".join(relative(item) for item in sources.split("+"))
            note = NOTES[view]
            if view == "liberty":
                note = f"{note}, library {library_name(path)}"
            if view == "gds" and level != args.arrivals:
                note = f"{note}, merged with the lanes' GDS"
            if view == "sdc-applied" and (mode, corner) in arrivals:
                note = f"{note}; clock arrival at the pins: {arrival_text(arrivals[(mode, corner)])}"
            if view == "sdc" and level == args.arrivals:
                by_corner = [f"{name} {arrival_text(arrivals[(mode, name)])}" for name in CORNERS
                             if (mode, name) in arrivals]
                if by_corner:
                    note = f"{note}; clock arrival at the pins, " + "; ".join(by_corner)
            rows.append([os.path.relpath(path, handoff), level, view, mode, corner, str(path.stat().st_size),
                         digest(path), source, record["run"], record["verdict"], head, "clean", note])

        for row in rows:
            if any("\t" in value or "\n" in value for value in row):
                raise CannotRun(f"a field of {row[0]} holds a tab or a line break")
        Path(args.out).write_text("\n".join("\t".join(row) for row in [COLUMNS] + rows) + "\n")
    except CannotRun as error:
        print(f"handoff_manifest: FAIL cannot run: {error}", flush=True)
        print("HANDOFF_MANIFEST FAIL", flush=True)
        return 1

    for level, record in sorted(records.items()):
        say(f"{level}: run {record['run']}: {record['verdict']}")
    say(f"commit {head}, design inputs as committed at the start and at the hand-off")
    say(f"{len(rows)} files in {relative(args.out)}")
    print("HANDOFF_MANIFEST PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
