#!/usr/bin/env python3
# ==============================================================================
# clock_wires.py
# Clock-tree wires of the ECO'd lane against release 1.1's
# ==============================================================================

import argparse
import csv
import re
import sys


def fail(message):
    print(f"CLOCK WIRES FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# DEF nets
# ------------------------------------------------------------------------------

def read_def_nets(path):
    """Clock nets of a DEF: name -> (pins, sorted route segments, attributes)."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = re.search(r"^NETS (\d+) ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        fail(f"{path} has no NETS section")
    body = text[start.end():end.start()]
    statements = [item.strip() for item in body.split(";") if item.strip()]
    if len(statements) != int(start.group(1)):
        fail(f"{path}: {len(statements)} nets read, the section counts {start.group(1)}")

    nets = {}
    for statement in statements:
        if not statement.startswith("- "):
            fail(f"{path}: unparsed net statement: {statement[:80]}")
        head, _, rest = statement[2:].partition(" ")
        if "+ USE CLOCK" not in rest:
            continue
        parts = re.split(r"\s\+\s", " " + rest)
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0])))
        segments = []
        attributes = []
        for part in parts[1:]:
            part = " ".join(part.split())
            if part.startswith("ROUTED "):
                segments = sorted(" ".join(segment.split())
                                  for segment in re.split(r"\bNEW\b", part[len("ROUTED "):]))
            elif part.startswith(("FIXED ", "COVER ", "NOSHIELD ")):
                fail(f"{path}: net {head} has wiring of type {part.split()[0]}")
            else:
                attributes.append(part)
        nets[head] = (pins, tuple(segments), tuple(attributes))
    if not nets:
        fail(f"{path} has no net with USE CLOCK")
    return nets


# ------------------------------------------------------------------------------
# SPEF total capacitance
# ------------------------------------------------------------------------------

def read_spef_caps(path, wanted):
    """Total capacitance in fF of the wanted nets."""
    scale = {"FF": 1.0, "PF": 1000.0, "NF": 1.0e6}
    names = {}
    caps = {}
    unit = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in stream:
        if line.startswith("*C_UNIT"):
            value, name = line.split()[1:3]
            unit = float(value) * scale[name.upper()]
        elif line.startswith("*D_NET"):
            if unit is None:
                fail(f"{path} has no *C_UNIT ahead of its nets")
            _, reference, total = line.split()[:3]
            name = names.get(reference, reference).replace("\\", "")
            if name in wanted:
                caps[name] = float(total) * unit
        elif line.startswith("*") and len(line) > 1 and line[1].isdigit():
            reference, name = line.split()[:2]
            names[reference] = name
    missing = sorted(wanted - set(caps))
    if missing:
        fail(f"{path} has no parasitics for {len(missing)} clock nets, first {missing[0]}")
    return caps


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="release 1.1's lane DEF")
    parser.add_argument("--after", required=True, help="the ECO'd lane DEF")
    parser.add_argument("--spef-before", required=True)
    parser.add_argument("--spef-after", required=True)
    parser.add_argument("--csv", required=True, help="table of every clock net")
    args = parser.parse_args()

    before = read_def_nets(args.before)
    after = read_def_nets(args.after)
    missing = sorted(set(before) - set(after))
    if missing:
        fail(f"{len(missing)} clock nets of release 1.1 are gone, first {missing[0]}")

    held = []
    leaves = []
    changed = []
    for name, (pins, segments, _) in sorted(before.items()):
        if after[name][0] != pins:
            leaves.append(name)
        elif after[name][1] != segments:
            changed.append(name)
        else:
            held.append(name)
    added = sorted(set(after) - set(before))

    caps_before = read_spef_caps(args.spef_before, {name.replace("\\", "") for name in before})
    caps_after = read_spef_caps(args.spef_after, {name.replace("\\", "") for name in after})
    with open(args.csv, "w", newline="") as stream:
        stream.write(f"# Generated by scripts/clock_wires.py (make jtx_lane-eco-clock-wires) from {args.before} "
                     f"and {args.after}\n")
        writer = csv.writer(stream)
        writer.writerow(["net", "pins", "wires", "cap_before_fF", "cap_after_fF"])
        for name in sorted(set(before) | set(after)):
            plain = name.replace("\\", "")
            status = ("added" if name not in before else
                      "changed" if name in leaves else "same")
            wires = ("routed" if status != "same" else
                     "changed" if name in changed else "equal")
            cap_before = f"{caps_before[plain]:.3f}" if plain in caps_before else ""
            writer.writerow([plain, status, wires, cap_before, f"{caps_after[plain]:.3f}"])

    for name in leaves + added:
        plain = name.replace("\\", "")
        was = f"{caps_before[plain]:.2f}" if plain in caps_before else "new"
        print(f"ECO clock net {plain}: {was} -> {caps_after[plain]:.2f} fF")
    for name in changed:
        plain = name.replace("\\", "")
        print(f"changed wires on {plain}: {caps_before[plain]:.2f} -> {caps_after[plain]:.2f} fF")
    shift = max((abs(caps_after[n.replace('\\', '')] - caps_before[n.replace('\\', '')])
                 for n in held), default=0.0)
    summary = (f"{len(before)} clock nets of release 1.1, {len(held)} with unchanged pins keep their wires "
               f"(capacitance within {shift:.3f} fF), {len(leaves)} with changed pins and {len(added)} new "
               f"are the ECO's own")
    if changed:
        fail(f"{len(changed)} clock nets with unchanged pins have changed wires, first "
             f"{changed[0].replace(chr(92), '')}; {summary}")
    print(f"CLOCK WIRES PASS: {summary}")


if __name__ == "__main__":
    main()
