#!/usr/bin/env python3
# ==============================================================================
# handoff_inputs.py
# Source commit, sign-off parasitics and Liberty lists for hand-off
# ==============================================================================

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Sign-off names the ASAP7 corners SS, TT and FF, or by the kit's WC, TC, BC
CORNER_TOKENS = {
    "slow": ("ss", "slow", "wc"),
    "typical": ("tt", "typical", "tc"),
    "fast": ("ff", "fast", "bc"),
}

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# because its clock arcs carry this condition, so in shift every gated
# register would go untimed. The sessions read copies without it, as the
# project's flat timing does.
ICG_CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')


class CannotRun(Exception):
    pass


def say(text):
    print(f"handoff_inputs: {text}", flush=True)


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
# Source commit
# ------------------------------------------------------------------------------

# Sign-off's --record rewrites runs/signoff.csv while the build runs, so the
# run records are left out. Every other file is a design input.
RECORDS = "runs"


def git(tree, *command):
    try:
        result = subprocess.run(["git", "-C", str(tree), *command], capture_output=True, text=True, check=True)
    except OSError as error:
        raise CannotRun(f"git cannot run: {error}")
    except subprocess.CalledProcessError as error:
        raise CannotRun(f"git {command[0]} failed in {tree}: {error.stderr.strip()}")
    return result.stdout


def design_changes(tree, commit):
    """Design inputs whose content is not that of the commit, untracked files included."""
    paths = ["--", ".", f":(exclude){RECORDS}"]
    changed = git(tree, "diff", "--no-renames", "--name-only", "-z", commit, *paths).split("\0")
    untracked = git(tree, "ls-files", "--others", "--exclude-standard", "-z", *paths).split("\0")
    return sorted(name for name in changed + untracked if name)


def listing(names):
    more = f" and {len(names) - 5} more" if len(names) > 5 else ""
    return ", ".join(names[:5]) + more


def source(args):
    commit = git(args.tree, "rev-parse", "--verify", "HEAD^{commit}").strip()
    changed = design_changes(args.tree, commit)
    Path(args.out).write_text(json.dumps({"commit": commit, "changed": changed}, indent=1) + "\n")
    if changed:
        raise CannotRun(f"design inputs differ from commit {commit}: {listing(changed)}; "
                        f"the hand-off of this build will fail")
    say(f"commit {commit}, design inputs as committed, in {relative(args.out)}")


# ------------------------------------------------------------------------------
# Sign-off run
# ------------------------------------------------------------------------------
def verdict_line(report):
    """The run's closing line, as sign-off prints it, from report.json."""
    checks = report.get("checks", {})
    if not isinstance(checks, dict):
        raise CannotRun("its checks are not a table")
    states = {}
    for name, result in checks.items():
        status = result.get("status") if isinstance(result, dict) else None
        if not isinstance(status, str):
            raise CannotRun(f"check {name} has no status")
        states.setdefault(status, []).append(name)
    parts = [f"{len(states.get('pass', []))} passed"]
    for words, statuses in (("failed", ("fail", "error")), ("open", ("open",)), ("not applicable", ("n/a",))):
        names = [name for status in statuses for name in states.get(status, [])]
        if names:
            parts.append(f"{words}: {', '.join(names)}")
    if report.get("not_run"):
        parts.append(f"not run: {', '.join(report['not_run'])}")
    verdict = report["verdict"]
    signed = "" if verdict == "PASS" else " (not signed off)"
    return f"SIGNOFF {verdict} {report.get('name', '?')}{signed}: {'; '.join(parts)}"


def corner_spef(folder, corner):
    matches = [spef for spef in sorted(folder.glob("*.spef")) if spef.stem.lower() in CORNER_TOKENS[corner]]
    if len(matches) != 1:
        found = ", ".join(spef.name for spef in sorted(folder.glob("*.spef"))) or "none"
        raise CannotRun(f"{relative(folder)} has {len(matches)} SPEF files for the {corner} corner (found: {found})")
    return matches[0]


def spef_design(spef):
    with open(spef, errors="replace") as handle:
        for number, line in enumerate(handle):
            found = re.match(r'^\*DESIGN\s+"?([^"\s]+)"?', line)
            if found:
                return found.group(1)
            if number > 50 or line.startswith("*D_NET"):
                break
    raise CannotRun(f"{relative(spef)} has no *DESIGN line in its header")


def signoff(args):
    run = Path(args.run)
    report_file = run / "report.json"
    if not report_file.is_file():
        raise CannotRun(f"sign-off run {relative(run)} has no report.json; run "
                        f"'signoff run signoff/{args.level}.toml --out {relative(run)}' first")
    try:
        report = json.loads(report_file.read_text())
    except (OSError, ValueError) as error:
        raise CannotRun(f"{relative(report_file)} cannot be read: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("verdict"), str):
        raise CannotRun(f"{relative(report_file)} has no verdict")
    if report.get("early"):
        raise CannotRun(f"{relative(run)} is an early run, made before routing")
    try:
        line = verdict_line(report)
    except CannotRun as error:
        raise CannotRun(f"{relative(report_file)}: {error}")

    # The run must have judged this very database
    odb = Path(args.odb)
    if not odb.is_file():
        raise CannotRun(f"database {relative(odb)} does not exist")
    inputs = report.get("inputs", {})
    key = relative(odb)
    if key not in inputs:
        raise CannotRun(f"{relative(report_file)} does not list {key} among its inputs")
    if inputs[key] != digest(odb):
        raise CannotRun(f"the sign-off run in {relative(run)} was made on another {key}")

    parasitics = run / "parasitics"
    if not parasitics.is_dir():
        raise CannotRun(f"{relative(run)} has no parasitics folder")
    sources = {corner: corner_spef(parasitics, corner) for corner in CORNER_TOKENS}
    for corner, spef in sources.items():
        design = spef_design(spef)
        if design != args.level:
            raise CannotRun(f"{relative(spef)} is extracted from {design}, not {args.level}")

    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    for corner, spef in sources.items():
        target = out_dir / f"{args.level}_{corner}.spef"
        shutil.copyfile(spef, target)
        say(f"{args.level}: {relative(spef)} to {relative(target)}")

    record = {
        "level": args.level,
        "run": relative(run),
        "verdict": line,
        "report_sha256": digest(report_file),
        "database": key,
        "spef": {corner: relative(spef) for corner, spef in sources.items()},
    }
    Path(args.record).write_text(json.dumps(record, indent=1) + "\n")
    say(f"{args.level}: {line}")


# ------------------------------------------------------------------------------
# Liberty of one corner
# ------------------------------------------------------------------------------
def liberty(args):
    libraries = args.libs.split()
    if not libraries:
        raise CannotRun(f"no kit Liberty files given for the {args.corner} corner")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    listed = []
    for library in libraries + args.extra:
        source = Path(library)
        if not source.is_file():
            raise CannotRun(f"Liberty {library} does not exist")
        opener = gzip.open if source.suffix == ".gz" else open
        with opener(source, "rt") as handle:
            lines = handle.readlines()
        kept = [line for line in lines if not ICG_CONDITION.match(line)]
        if len(kept) == len(lines):
            listed.append(str(source))
            continue
        copy = work / source.name.removesuffix(".gz")
        copy.write_text("".join(kept))
        listed.append(str(copy))
        say(f"{args.corner}: {len(lines) - len(kept)} ICG arc conditions taken out of {copy.name}")
    Path(args.list).write_text("\n".join(listed) + "\n")
    say(f"{args.corner}: {len(listed)} Liberty files in {relative(args.list)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    start = commands.add_parser("source", help="the commit that a build starts from, and its design inputs")
    start.add_argument("--tree", default=str(ROOT), help="the checkout that builds")
    start.add_argument("--out", required=True, help="JSON record of the commit for the manifest")

    run = commands.add_parser("signoff", help="check a sign-off run and copy its parasitics")
    run.add_argument("--level", required=True)
    run.add_argument("--run", required=True, help="sign-off run folder")
    run.add_argument("--odb", required=True, help="the routed database that the run must have judged")
    run.add_argument("--out-dir", required=True)
    run.add_argument("--record", required=True, help="JSON record of the run for the manifest")

    lib = commands.add_parser("liberty", help="Liberty list of one corner")
    lib.add_argument("--corner", required=True, choices=sorted(CORNER_TOKENS))
    lib.add_argument("--libs", required=True, help="the kit's Liberty files of the corner")
    lib.add_argument("--extra", nargs="*", default=[], help="further Liberty files, such as the memory's")
    lib.add_argument("--work", required=True)
    lib.add_argument("--list", required=True)

    args = parser.parse_args()
    try:
        {"source": source, "signoff": signoff, "liberty": liberty}[args.command](args)
    except CannotRun as error:
        print(f"handoff_inputs: FAIL cannot run: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
