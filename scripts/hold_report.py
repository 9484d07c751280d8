#!/usr/bin/env python3
# ==============================================================================
# hold_report.py
# Hold report per corner with the hold-cell shares
# ==============================================================================

import argparse
import concurrent.futures
import re
import sys
from pathlib import Path

from flat_timing import CannotRun, ROOT, level_inputs, liberty_copies, relative, run_session

TCL = ROOT / "scripts" / "hold_report.tcl"
LEVELS = ("jtx_lane", "deodar_jtx")

ROW = re.compile(r"^hold_report: (jtx_lane|deodar_jtx)\s+(func|shift)\s+(slow|typical|fast)\s+(\S+)\s+"
                 r"(-?\d+\.\d)\s+(-?\d+\.\d)\s+(\d+)\s+(\S+)$")
SHARE = re.compile(r"^hold_report: (jtx_lane|deodar_jtx)\s+hold buffers and delay cells .*$")


def say(text):
    print(f"hold_report: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Hold report per corner for both levels")
    for level in ("lane", "top"):
        parser.add_argument(f"--{level}-odb", required=True)
        parser.add_argument(f"--{level}-signoff", required=True)
        parser.add_argument(f"--{level}-results", required=True)
    parser.add_argument("--libs-slow", default="")
    parser.add_argument("--libs-typical", default="")
    parser.add_argument("--libs-fast", default="")
    parser.add_argument("--memory-lib", required=True)
    parser.add_argument("--lane-views", required=True, help="folder of jtx_lane_CORNER.lib")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"))
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--levels", default=" ".join(LEVELS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    corners = args.corners.split()
    modes = args.modes.split()
    levels = args.levels.split()
    libraries = {"slow": args.libs_slow, "typical": args.libs_typical, "fast": args.libs_fast}
    odbs = {"jtx_lane": args.lane_odb, "deodar_jtx": args.top_odb}

    # Sessions
    try:
        if not corners or not modes or not levels or not set(levels) <= set(LEVELS):
            raise CannotRun(f"corners '{args.corners}', modes '{args.modes}', levels '{args.levels}'")
        signoff = {"jtx_lane": args.lane_signoff, "deodar_jtx": args.top_signoff}
        results_dirs = {"jtx_lane": args.lane_results, "deodar_jtx": args.top_results}
        spefs = {level: level_inputs(level, signoff[level], results_dirs[level], odbs[level], corners)[1]
                 for level in levels}
        sessions = []
        for corner in corners:
            if corner not in libraries or not libraries[corner].split():
                raise CannotRun(f"no Liberty files for the {corner} corner")
            kit = libraries[corner].split()
            view = Path(args.lane_views) / f"jtx_lane_{corner}.lib"
            for level in levels:
                # The top times each lane by its view for the corner
                extra = [] if level == "jtx_lane" else [args.memory_lib, str(view)]
                level_libraries = liberty_copies(kit + extra, work)
                for mode in modes:
                    sdc = Path(args.constraints) / f"{level}_{mode}.sdc"
                    if not sdc.is_file():
                        raise CannotRun(f"constraints {sdc} do not exist")
                    sessions.append((level, mode, corner, {
                        "HOLD_LEVEL": level,
                        "HOLD_CORNER": corner,
                        "HOLD_MODE": mode,
                        "HOLD_ODB": str(odbs[level]),
                        "HOLD_LIBS": " ".join(level_libraries),
                        "HOLD_SDC": str(sdc),
                        "HOLD_SPEF": str(spefs[level][corner]),
                    }))
    except (CannotRun, OSError) as error:
        say(f"FAIL cannot run: {error}")
        print("HOLD_REPORT FAIL: cannot run")
        return 1

    say(f"{len(sessions)} sessions, {args.jobs} at a time, logs in {relative(work)}")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(TCL)]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(run_session, command, environment, work / f"{level}_{mode}_{corner}.log",
                               args.timeout, "hold_report", "HOLD_REPORT"): (level, mode, corner)
                   for level, mode, corner, environment in sessions}
        for future in concurrent.futures.as_completed(futures):
            key = futures[future]
            passed, misses = future.result()
            results[key] = (passed, misses)
            say(f"{' '.join(key)}: {'pass' if passed else 'FAIL'}")
            for miss in misses:
                say(f"FAIL {' '.join(key)}: {miss}")

    # Hand-off report: rows by corner, then the shares
    rows = {}
    shares = {}
    for level, mode, corner, _ in sessions:
        log = work / f"{level}_{mode}_{corner}.log"
        found = 0
        for line in log.read_text(errors="replace").splitlines():
            match = ROW.match(line)
            if match:
                rows.setdefault(corner, []).append(match.groups())
                found += 1
            elif SHARE.match(line):
                shares[level] = line[len("hold_report: "):]
        if found == 0 and results[(level, mode, corner)][0]:
            results[(level, mode, corner)] = (False, ["no hold rows in the log"])
            say(f"FAIL {level} {mode} {corner}: no hold rows in {relative(log)}")

    failed = sorted(" ".join(key) for key, (passed, _) in results.items() if not passed)
    lines = ["Hold report per corner", ""]
    lines.append("Databases: " + ", ".join(f"{level} {relative(odbs[level])}" for level in levels))
    lines.append("Parasitics: " + ", ".join(f"{level} {corner} {relative(spefs[level][corner])}"
                                           for level in levels for corner in corners))
    lines.append("Slack with the constraints' 5% derates, propagated clocks, one corner a session.")
    for corner in corners:
        lines += ["", f"Corner {corner}", ""]
        lines.append(f"{'level':<11}{'mode':<7}{'group':<14}{'hold WNS ps':>12}{'hold TNS ps':>13}{'violating':>11}  worst endpoint")
        for level, mode, _, group, wns, tns, count, where in sorted(rows.get(corner, [])):
            lines.append(f"{level:<11}{mode:<7}{group:<14}{wns:>12}{tns:>13}{count:>11}  {where}")
    lines += ["", "Hold buffers and delay cells", ""]
    for level in levels:
        lines.append(shares.get(level, f"{level}: no share figure"))
        if level not in shares:
            failed.append(f"{level} share")
    lines.append("")
    if failed:
        lines.append(f"HOLD_REPORT FAIL: {len(failed)} of {len(results)} sessions ({', '.join(failed)})")
    else:
        lines.append(f"HOLD_REPORT PASS: {len(results)} sessions")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
