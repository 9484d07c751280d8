#!/usr/bin/env python3
# ============================================================================
# injector_sim.py
# Mask table commits of both injectors in Icarus
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "injector_sim_tb.sv")

sys.path.insert(0, os.path.join(ROOT, "scripts"))
import reset_sim  # noqa: E402

COMPILE_SECONDS = 120


def fail(message):
    print(f"INJECTOR SIM FAIL: {message}")
    sys.exit(1)


# The bench takes the table depth that the lane gives both injectors
def mask_depth(rtl):
    lane = os.path.join(rtl, "lane", "jtx_lane.sv")
    with open(lane, encoding="utf-8") as handle:
        match = re.search(r"\bparameter\s+int\s+MASK_DEPTH\s*=\s*(\d+)", handle.read())
    if not match:
        fail(f"no MASK_DEPTH default in {lane}")
    return int(match.group(1))


def run(command, log, seconds, what):
    try:
        with open(log, "w", encoding="utf-8") as handle:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=seconds, check=False).returncode
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out after {seconds} s, see {log}")


def main():
    parser = argparse.ArgumentParser(description="Mask table commits of jtx_injector in Icarus")
    parser.add_argument("-o", "--work", default=os.path.join(ROOT, "build", "injector_sim"),
                        help="build folder (build/injector_sim)")
    parser.add_argument("-r", "--rtl", default=os.path.join(ROOT, "rtl"),
                        help="RTL folder to simulate (rtl)")
    parser.add_argument("-t", "--timeout", type=int, default=60, help="seconds allowed for the run (60)")
    options = parser.parse_args()

    start = time.time()
    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    rtl = os.path.abspath(options.rtl)
    files = [os.path.join(rtl, "common", "jtx_clock_gate.sv"), os.path.join(rtl, "lane", "jtx_injector.sv")]
    for path in [BENCH, os.path.join(rtl, "lane", "jtx_lane.sv")] + files:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    depth = mask_depth(rtl)
    print(f"MASK_DEPTH {depth} from {os.path.join(rtl, 'lane', 'jtx_lane.sv')}")

    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)

    # Kit models as the reset simulation writes them, for the entry clock gates
    try:
        models = reset_sim.cell_models(work)
    except SystemExit:
        fail("no ASAP7 cell models")
    with open(models, encoding="utf-8") as handle:
        if not re.search(r"^module\s+ICGx1_ASAP7_75t_R\b", handle.read(), flags=re.M):
            fail(f"no ICGx1_ASAP7_75t_R in {models}")

    # Compile
    image = os.path.join(work, "injector_sim.vvp")
    if os.path.exists(image):
        os.remove(image)
    compile_log = os.path.join(work, "compile.log")
    command = ["iverilog", "-g2012", "-o", image, "-s", "injector_sim_tb",
               f"-Pinjector_sim_tb.MASK_DEPTH={depth}", BENCH, models] + files
    if run(command, compile_log, COMPILE_SECONDS, "compile") != 0 or not os.path.isfile(image):
        fail(f"compile failed, see {compile_log}")
    compiled = time.time()

    # Icarus before release 13 leaves the clock gate's delayed_CLK undriven
    with open(compile_log, encoding="utf-8") as handle:
        if re.search(r'delayed signal "delayed_\w+" will not be driven', handle.read()):
            fail(f"this iverilog does not drive the kit models' delayed signals (Icarus 13 needed), see {compile_log}")

    # Run
    run_log = os.path.join(work, "run.log")
    status = run(["vvp", "-n", image], run_log, options.timeout, "run")
    with open(run_log, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("FAIL "):
            print(line)
    print(f"compile {compiled - start:.1f} s, run {time.time() - compiled:.1f} s, logs in {work}")

    verdicts = [line for line in lines if line.startswith("INJECTOR SIM ")]
    if len(verdicts) != 1:
        fail(f"{len(verdicts)} verdict lines (exit {status}), see {run_log}")
    verdict = verdicts[0]
    if verdict.startswith("INJECTOR SIM FAIL: "):
        print(verdict)
        sys.exit(1)
    if not verdict.startswith("INJECTOR SIM PASS: ") or status != 0:
        fail(f"unexpected verdict or exit {status}: {verdict}")
    if f"MASK_DEPTH {depth}," not in verdict:
        fail(f"bench did not run at MASK_DEPTH {depth}: {verdict}")
    print(verdict)


if __name__ == "__main__":
    main()
