#!/usr/bin/env python3
# ============================================================================
# reset_sim.py
# Four-state reset simulation of the RTL or netlists in Icarus
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
BENCH = os.path.join(ROOT, "tests", "reset_sim_tb.sv")

COMPILE_SECONDS = 300

# Reset lengths in cycles of each reset's own clock (lclk, pclk, txclk)
RUNS = [
    ("together",  {"rst_cycles": 56,  "preset_cycles": 5,  "txrst_cycles": 56}),
    ("staggered", {"rst_cycles": 224, "preset_cycles": 5,  "txrst_cycles": 560}),
    ("apb_late",  {"rst_cycles": 56,  "preset_cycles": 40, "txrst_cycles": 56}),
]


def fail(message):
    print(f"RESET SIM FAIL: {message}")
    sys.exit(1)


# ============================================================================
# Sources
# ============================================================================

def design_files():
    with open(os.path.join(ROOT, "design.json"), encoding="utf-8") as handle:
        files = json.load(handle)["files"]
    return [os.path.join(ROOT, name) for name in files]


def defined_modules(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return set(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", handle.read(), flags=re.M))


# A netlist takes the place of every RTL file that defines one of its modules
def replace_by_netlists(files, netlists):
    netlist_modules = set()
    for netlist in netlists:
        modules = defined_modules(netlist)
        if not modules:
            fail(f"{netlist} defines no module")
        netlist_modules |= modules
    kept = [name for name in files if not defined_modules(name) & netlist_modules]
    for name in files:
        if name not in kept:
            print(f"netlist replaces {os.path.relpath(name, ROOT)}")
    return kept


# Icarus rejects the macro model's edge-sensitive path declaration, so the
# model is read from the kit and written without its specify block. The
# block holds zero delays and timing checks only.
def macro_model(work):
    source = os.path.join(PLATFORM, "verilog", "fakeram_256x64.v")
    if not os.path.isfile(source):
        fail(f"no macro model {source}")
    with open(source, encoding="utf-8") as handle:
        text = handle.read()
    stripped, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
    if count != 1:
        fail(f"{source}: expected one specify block, found {count}")
    target = os.path.join(work, "fakeram_256x64.v")
    with open(target, "w", encoding="utf-8") as handle:
        handle.write(f"// Written by scripts/reset_sim.py from {source}, specify block removed\n")
        handle.write(stripped)
    return target


# Kit cell models for netlists. The kit ships its RVT views only, so the
# LVT and SLVT cells are the same models under their own names, and the UDPs
# that every file repeats are written once. The specify blocks stay, because
# Icarus drives the models' delayed_* nets from their timing checks.
def cell_models(work):
    folder = os.path.join(PLATFORM, "verilog", "stdcell")
    groups = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
    sources = []
    for group in groups:
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if not found:
            fail(f"no cell models asap7sc7p5t_{group}_RVT_TT_*.v in {folder}")
        sources.append(found[-1])
    physical = os.path.join(folder, "empty.v")
    if not os.path.isfile(physical):
        fail(f"no models of the physical cells {physical}")
    primitives = {}
    modules = []
    for source in sources + [physical]:
        with open(source, encoding="utf-8") as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, flags=re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule\b", text, flags=re.M | re.S)
    if not modules:
        fail(f"no cell modules read from {folder}")
    target = os.path.join(work, "asap7_cells.v")
    with open(target, "w", encoding="utf-8") as handle:
        handle.write(f"// Written by scripts/reset_sim.py from {folder}: RVT models, also as LVT and SLVT\n")
        handle.write("`timescale 1ns/10ps\n")
        for vt in ["R", "L", "SL"]:
            for module in modules:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", module, count=1) + "\n")
        for primitive in primitives.values():
            handle.write(primitive + "\n")
    return target


# A case is a sed script whose first line names the file it edits: an RTL
# file, or lane-netlist or top-netlist
def apply_case(case, files, work, netlists):
    with open(case, encoding="utf-8") as handle:
        first = handle.readline()
    match = re.match(r"#\s*target:\s*(\S+)", first)
    if not match:
        fail(f"{case}: first line must be '# target: RTL_FILE|lane-netlist|top-netlist'")
    if match.group(1) in netlists:
        original = netlists[match.group(1)]
        if original is None:
            fail(f"{case} edits the {match.group(1)}, which this run does not use")
    else:
        original = os.path.join(ROOT, match.group(1))
    if original not in files:
        fail(f"{case}: {match.group(1)} is not a design file")
    edited = os.path.join(work, os.path.basename(original))
    with open(edited, "w", encoding="utf-8") as handle:
        result = subprocess.run(["sed", "-f", case, original], stdout=handle, check=False)
    if result.returncode != 0:
        fail(f"sed -f {case} {original} failed")
    with open(original, encoding="utf-8") as a, open(edited, encoding="utf-8") as b:
        if a.read() == b.read():
            fail(f"{case} leaves {original} unchanged")
    print(f"case {os.path.relpath(case, ROOT)}: {match.group(1)} replaced by {edited}")
    return [edited if name == original else name for name in files]


# ============================================================================
# Unknown signals at the end of a run
# ============================================================================

# Reads the value section written by $dumpvars and returns every signal
# with an x or z bit
def unknown_signals(vcd):
    names = {}
    scope = []
    values = {}
    stamps = 0
    with open(vcd, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
            elif words[0].startswith("#"):
                stamps += 1
                if stamps > 1:
                    break
            elif stamps == 1 and not words[0].startswith("$"):
                if words[0][0] in "bBrR":
                    values[words[1]] = words[0][1:]
                else:
                    values[words[0][1:]] = words[0][0]
    if not values:
        return None
    unknown = set()
    for code, value in values.items():
        if re.search("[xXzZ]", value):
            unknown.update(names.get(code, []))
    return sorted(unknown)


# ============================================================================
# Build and run
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of deodar_jtx")
    parser.add_argument("-o", "--work", default=os.path.join(ROOT, "build", "reset_sim"),
                        help="build folder (build/reset_sim)")
    parser.add_argument("-c", "--case", help="sed script that edits one RTL file or netlist (tests/cases)")
    parser.add_argument("-l", "--lane-netlist", help="gate netlist of jtx_lane, used for all eight lanes")
    parser.add_argument("-n", "--top-netlist", help="gate netlist of deodar_jtx (its lanes stay RTL without -l)")
    parser.add_argument("-r", "--run", action="append", choices=[run for run, _ in RUNS],
                        help="run only this reset sequence (repeatable, all by default)")
    parser.add_argument("-t", "--timeout", type=int,
                        help="seconds allowed for each run (600 on RTL, 1800 with a netlist)")
    options = parser.parse_args()

    start = time.time()
    netlists = {"top-netlist": options.top_netlist, "lane-netlist": options.lane_netlist}
    for key, path in netlists.items():
        if path is not None:
            if not os.path.isfile(path):
                fail(f"missing {key.replace('-', ' ')} {path}")
            netlists[key] = os.path.abspath(path)
    used = [netlists[key] for key in ["top-netlist", "lane-netlist"] if netlists[key]]
    timeout = options.timeout or (1800 if used else 600)

    level = "_".join(key.split("-")[0] for key in ["top-netlist", "lane-netlist"] if netlists[key])
    name = f"{level}_netlist" if used else "rtl"
    if options.case:
        name = f"{name}_{os.path.splitext(os.path.basename(options.case))[0]}" if used else \
            os.path.splitext(os.path.basename(options.case))[0]
    work = os.path.abspath(os.path.join(options.work, name))
    os.makedirs(work, exist_ok=True)

    files = design_files()
    for path in [BENCH] + files:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    files = replace_by_netlists(files, used) + used
    for netlist in used:
        print(f"netlist {netlist}")
    if options.case:
        if not os.path.isfile(options.case):
            fail(f"missing case {options.case}")
        files = apply_case(os.path.abspath(options.case), files, work, netlists)

    # Bench first, so that its timescale applies to the design files after it.
    # With a netlist the kit's cell models replace the bench's own.
    defines = []
    models = [macro_model(work)]
    if used:
        defines.append("-DKIT_CELLS")
        models.append(cell_models(work))
    if netlists["top-netlist"]:
        defines.append("-DTOP_NETLIST")
    if netlists["lane-netlist"]:
        defines.append("-DLANE_NETLIST")
    image = os.path.join(work, "reset_sim.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "reset_sim_tb"] + defines + [BENCH] + models + files
    log = os.path.join(work, "compile.log")
    try:
        with open(log, "w", encoding="utf-8") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=COMPILE_SECONDS, check=False)
    except FileNotFoundError:
        fail("iverilog not found")
    except subprocess.TimeoutExpired:
        fail(f"compile timed out after {COMPILE_SECONDS} s, see {log}")
    if result.returncode != 0:
        fail(f"compile failed, see {log}")

    runs = [(run, cycles) for run, cycles in RUNS if not options.run or run in options.run]
    failures = []
    for run, cycles in runs:
        run_log = os.path.join(work, f"run_{run}.log")
        dump = os.path.join(work, f"end_{run}.vcd")
        if os.path.exists(dump):
            os.remove(dump)
        arguments = [f"+{key}={value}" for key, value in cycles.items()]
        command = ["vvp", "-n", image, f"+run={run}", f"+dump={dump}"] + arguments
        run_start = time.time()
        try:
            with open(run_log, "w", encoding="utf-8") as handle:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=timeout, check=False)
        except FileNotFoundError:
            fail("vvp not found")
        except subprocess.TimeoutExpired:
            failures.append(f"{run}: timed out after {timeout} s")
            print(f"run {run}: timed out, see {run_log}")
            continue

        with open(run_log, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
        for line in lines:
            if line.startswith(("run ", "check window", "UNKNOWN", "SCAN_OUT UNKNOWN")):
                print(line)
        verdicts = [line for line in lines if line.startswith(f"RESET RUN {run} ")]
        if result.returncode != 0 or len(verdicts) != 1:
            failures.append(f"{run}: no verdict (exit {result.returncode}), see {run_log}")
        elif verdicts[0] != f"RESET RUN {run} PASS":
            failures.append(f"{run}:{verdicts[0].split('FAIL:', 1)[-1]}")
        print(f"{verdicts[0] if verdicts else 'RESET RUN ' + run + ' NO VERDICT'} "
              f"({time.time() - run_start:.0f} s)")

        # Record only, data path registers are allowed to stay unknown
        if os.path.isfile(dump):
            unknown = unknown_signals(dump)
            if unknown is None:
                failures.append(f"{run}: no values in {dump}")
                continue
            listing = os.path.join(work, f"unknown_{run}.txt")
            with open(listing, "w", encoding="utf-8") as handle:
                handle.write("\n".join(unknown) + "\n")
            print(f"run {run}: {len(unknown)} signals unknown at the end, unchecked, listed in {listing}")
            os.remove(dump)
        else:
            failures.append(f"{run}: no end dump {dump}")

    elapsed = time.time() - start
    if failures:
        print(f"RESET SIM FAIL ({elapsed:.0f} s): " + "; ".join(failures))
        sys.exit(1)
    print(f"RESET SIM PASS ({elapsed:.0f} s): {len(runs)} runs, no unknown control after reset")


if __name__ == "__main__":
    main()
