#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py
# Formal equivalence proof of one RTL mutant
# ============================================================================

import argparse
import difflib
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SBY_FILE = os.path.join(ROOT, "tests", "cases", "mutant_access_valid.sby")
TOOLS = ["sby", "yosys", "yosys-smtbmc", "yices-smt2"]

# Basecase and induction run side by side, and each solver is single-threaded
SBY_JOBS = 2

START = time.time()

# Set from the options: the unit whose outputs are compared and the clock
# that toggles in every solver step
UNIT = "lane"
CLOCK = "lclk"


def elapsed():
    return time.time() - START


def fail(message):
    print(f"MUTANT PROOF FAIL ({elapsed():.0f} s): {message}")
    sys.exit(1)


# ============================================================================
# Sources
# ============================================================================

# Every file is copied as a plain writable file, since the patched sources
# may be read-only.
def copy_tree(source, target):
    for folder, _, names in os.walk(source):
        destination = os.path.join(target, os.path.relpath(folder, source))
        os.makedirs(destination, exist_ok=True)
        for name in names:
            shutil.copyfile(os.path.join(folder, name), os.path.join(destination, name))


# The first line of a case names the RTL file it edits, as rtl/PATH
def case_target(case):
    with open(case, encoding="utf-8") as handle:
        first = handle.readline()
    match = re.match(r"#\s*target:\s*rtl/(\S+)", first)
    if not match:
        fail(f"{case}: first line must be '# target: rtl/PATH'")
    return match.group(1)


def apply_case(case, original, mutant):
    with open(mutant, "w", encoding="utf-8") as handle:
        result = subprocess.run(["sed", "-f", case, original], stdout=handle, check=False)
    if result.returncode != 0:
        fail(f"sed -f {case} {original} failed")
    with open(original, encoding="utf-8") as a, open(mutant, encoding="utf-8") as b:
        before = a.read().splitlines()
        after = b.read().splitlines()
    if before == after:
        fail(f"{case} leaves {original} unchanged")
    changes = [line[:1] for line in difflib.ndiff(before, after)]
    print(f"case {os.path.relpath(case, ROOT)}: {os.path.basename(original)} "
          f"-{changes.count('-')} +{changes.count('+')} lines")


# Files that the sby file takes, either from its own folder (harness) or
# from the copies of the RTL (design, as rtl/PATH)
def sby_files(sby):
    harness = []
    design = []
    section = None
    with open(sby, encoding="utf-8") as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("["):
                section = stripped
                continue
            if section != "[files]" or not stripped or stripped.startswith("#"):
                continue
            source = stripped.split()[-1]
            if source.startswith("original/"):
                design.append(source[len("original/"):])
            elif not source.startswith("mutant/"):
                harness.append(source)
    return harness, design


# ============================================================================
# Runs
# ============================================================================

def run_task(work, sby, task, deadline):
    remaining = deadline - time.time()
    if remaining <= 0:
        fail(f"time-out before the {task} task")
    log = os.path.join(work, f"{task}.log")
    task_folder = os.path.join(work, f"{os.path.splitext(os.path.basename(sby))[0]}_{task}")
    shutil.rmtree(task_folder, ignore_errors=True)
    command = ["sby", "-f", "-j", str(SBY_JOBS), os.path.basename(sby), task]
    with open(log, "w", encoding="utf-8") as handle:
        process = subprocess.Popen(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=remaining)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            time.sleep(1)
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
            fail(f"{task} task timed out, see {log}")
    status_file = os.path.join(task_folder, "status")
    if not os.path.isfile(status_file):
        fail(f"{task} task wrote no status (sby exit {process.returncode}), see {log}")
    with open(status_file, encoding="utf-8") as handle:
        words = handle.read().split()
    status = words[0] if words else "ERROR"
    with open(log, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    return status, text, log


# The first failed assertion of a trace, with its source line
def failed_assertion(work, text, trace):
    label = rf" \[{trace}\]" if trace else ""
    pattern = rf"counterexample trace{label}: (\S+)\n.*?failed assertion \S+ at " \
              r"(\S+?):(\d+)\.\d+-\S+(?: step (\d+))?"
    match = re.search(pattern, text, flags=re.S)
    if not match:
        return None
    vcd, source, line, step = match.groups()
    statement = "?"
    path = os.path.join(work, source)
    if os.path.isfile(path):
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
        statement = " ".join(lines[int(line) - 1:int(line) + 1]).split(";")[0].strip() + ";"
    where = f" in step {step} ({CLOCK} cycle {int(step) // 2})" if step else ""
    return f"{source}:{line} '{statement}'{where}, trace {os.path.join(work, vcd)}"


def sby_depth(sby, task):
    with open(sby, encoding="utf-8") as handle:
        match = re.search(rf"^{task}:\s*depth\s+(\d+)", handle.read(), flags=re.M)
    return match.group(1) if match else "?"


# ============================================================================
# Main
# ============================================================================

def main():
    global UNIT, CLOCK
    parser = argparse.ArgumentParser(description="prove an RTL mutant equivalent to its original")
    parser.add_argument("-r", "--rtl", required=True, help="RTL folder to copy (holding the sby file's sources)")
    parser.add_argument("-c", "--case", required=True, help="sed script that makes the mutant (tests/cases)")
    parser.add_argument("-o", "--work", required=True, help="build folder")
    parser.add_argument("-s", "--sby", default=SBY_FILE, help="miter job (default: %(default)s)")
    parser.add_argument("-t", "--timeout", type=float, default=280, help="seconds for all runs")
    parser.add_argument("-u", "--unit", default=UNIT, help="unit whose outputs the miter compares (default: %(default)s)")
    parser.add_argument("-k", "--clock", default=CLOCK, help="clock of one solver step (default: %(default)s)")
    options = parser.parse_args()
    deadline = time.time() + options.timeout
    UNIT = options.unit
    CLOCK = options.clock

    # Tools and files
    for tool in TOOLS:
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    rtl = os.path.abspath(options.rtl)
    case = os.path.abspath(options.case)
    sby = os.path.abspath(options.sby)
    for path in [case, sby]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    harness, design = sby_files(sby)
    for name in design:
        if not os.path.isfile(os.path.join(rtl, name)):
            fail(f"{rtl} lacks {name}, which {os.path.basename(sby)} reads")
    for name in harness:
        if not os.path.isfile(os.path.join(os.path.dirname(sby), name)):
            fail(f"missing harness file {name} beside {sby}")
    target = case_target(case)
    if not os.path.isfile(os.path.join(rtl, target)):
        fail(f"{case} edits rtl/{target}, which {rtl} lacks")

    # Original and mutated copies
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    for name in ["original", "mutant"]:
        shutil.rmtree(os.path.join(work, name), ignore_errors=True)
        copy_tree(rtl, os.path.join(work, name))
    apply_case(case, os.path.join(work, "original", target), os.path.join(work, "mutant", target))
    for name in harness + [os.path.basename(sby)]:
        shutil.copyfile(os.path.join(os.path.dirname(sby), name), os.path.join(work, name))

    # Proof
    status, text, log = run_task(work, sby, "prove", deadline)
    depth = sby_depth(sby, "prove")
    # An undecided induction may still hide a difference at an output, which
    # the ports task looks for from reset as it does after a failed base case
    if status in ("FAIL", "UNKNOWN"):
        trace = "basecase" if status == "FAIL" else "induction"
        found = failed_assertion(work, text, trace) or f"see {log}"
        port_status, port_text, port_log = run_task(work, sby, "ports", deadline)
        if port_status == "FAIL":
            port = failed_assertion(work, port_text, "") or f"see {port_log}"
            fail(f"counterexample, {UNIT} output differs: {port} (first failed property {found})")
        if status == "UNKNOWN":
            fail(f"induction undecided at depth {depth}, no {UNIT} output differs within "
                 f"{sby_depth(sby, 'ports')} steps ({port_status}): {found}")
        fail(f"counterexample on an invariant, no {UNIT} output differs within "
             f"{sby_depth(sby, 'ports')} steps ({port_status}): {found}")
    if status != "PASS":
        fail(f"prove task ended {status}, see {log}")

    # Reachability of the proved cases
    cover_status, _, cover_log = run_task(work, sby, "cover", deadline)
    if cover_status != "PASS":
        fail(f"proof passed but the cover task ended {cover_status}, so it may be vacuous, see {cover_log}")

    print(f"MUTANT PROOF PASS ({elapsed():.0f} s): {os.path.relpath(case, ROOT)} is equivalent at every "
          f"{UNIT} output, k-induction at depth {depth}, every cover reached")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
