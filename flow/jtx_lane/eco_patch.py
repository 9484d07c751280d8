#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Functional patch from a resynthesized netlist to a routed one
# ============================================================================
"""Usage: eco_patch.py NEW_JSON ROUTED_JSON PLAN_TCL REPORT LIB...
       eco_patch.py --check NEW_JSON ROUTED_JSON LIB...

NEW_JSON is the patched RTL's netlist and ROUTED_JSON the routed database's,
both flattened by Yosys with '/' between levels. Every net of both is
simulated on random patterns from the register outputs and the input ports,
each register taking the same random state in both. A register whose D input
computes another function, and every new register, is an endpoint of the
patch. Each endpoint's fan-in in the new netlist is copied back to the first
nets whose function a net of the routed database already computes, which
are used as they stand. PLAN_TCL receives the odb commands that add the
copied cells and registers and reconnect the endpoints. With --check the
ECO'd database is compared instead, and every endpoint must be unchanged.
"""

import gzip
import json
import random
import re
import sys

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
FLOP = re.compile(r"^(DFFHQN|SDFH)x")
CLOCK_GATE = re.compile(r"^ICGx")
LATCH = re.compile(r"^(DLL|DHL)x")
BUFFER = re.compile(r"^(BUF|HB)")
CELL_PREFIX = "eco_"


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {"inputs": [], "outputs": {}})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    if match.group(1) == "input" and pin not in functions[cell]["inputs"]:
                        functions[cell]["inputs"].append(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell]["outputs"][pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    expression = expression.replace("v['1']", "-1").replace("v['0']", "0")
    return eval("lambda v: " + expression)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, functions):
        with open(path) as stream:
            module = json.load(stream)["modules"]
        tops = [name for name, body in module.items() if body.get("attributes", {}).get("top")]
        if len(tops) != 1:
            sys.exit(f"eco_patch: {path} has no single top module")
        body = module[tops[0]]
        self.ports = {}
        self.port_of_bit = {}
        for name, port in body["ports"].items():
            self.ports[name] = port
            for index, bit in enumerate(port["bits"]):
                self.port_of_bit[bit] = (name, index, port["direction"])
        self.names = {}
        for name, net in body["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.names or net.get("hide_name") == 0):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.names[bit] = label
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for name, cell in body["cells"].items():
            master = cell["type"]
            if master.startswith("$scopeinfo"):
                continue
            if master not in functions and not (FLOP.match(master) or CLOCK_GATE.match(master)
                                                 or LATCH.match(master)):
                sys.exit(f"eco_patch: no function for {master} ({name})")
            pins = {pin: bits[0] for pin, bits in cell["connections"].items() if bits}
            self.cells[name] = (master, pins, cell["port_directions"])
            for pin, bit in pins.items():
                if cell["port_directions"][pin] == "output":
                    if isinstance(bit, int):
                        self.driver[bit] = (name, pin)
                else:
                    self.loads.setdefault(bit, []).append((name, pin))

    def flops(self):
        return {name: cell for name, cell in self.cells.items() if FLOP.match(cell[0])}


def register_name(name):
    """Flops keep the RTL register's name up to Yosys's cell-type suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

class Simulation:
    def __init__(self, netlist, functions, states, inputs):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.value = {}
        self.states = states
        self.inputs = inputs

    def evaluator(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.functions[master]["outputs"][pin])
        return self.compiled[key]

    def source(self, bit):
        """Value of a bit that no combinational cell drives, or None."""
        if bit == "0" or bit == "x" or bit == "z":
            return 0
        if bit == "1":
            return MASK
        if bit in self.netlist.port_of_bit and self.netlist.port_of_bit[bit][2] == "input":
            name, index, _ = self.netlist.port_of_bit[bit]
            return self.inputs(f"{name}[{index}]")
        if bit not in self.netlist.driver:
            return self.inputs(f"undriven {self.netlist.names.get(bit, bit)}")
        cell, pin = self.netlist.driver[bit]
        master = self.netlist.cells[cell][0]
        if FLOP.match(master):
            state = self.states(register_name(cell))
            return (~state & MASK) if pin == "QN" else state
        if CLOCK_GATE.match(master) or LATCH.match(master):
            return self.inputs(f"{cell}/{pin}")
        return None

    def get(self, bit):
        if bit in self.value:
            return self.value[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            value = self.source(current)
            if value is not None:
                self.value[current] = value
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, pins, directions = self.netlist.cells[cell]
            pending = [pins[name] for name in self.functions[master]["inputs"]
                       if name in pins and pins[name] not in self.value]
            if pending:
                stack.extend(pending)
                continue
            arguments = {name: self.value[pins[name]] for name in self.functions[master]["inputs"] if name in pins}
            self.value[current] = self.evaluator(master, pin)(arguments) & MASK
            stack.pop()
        return self.value[bit]


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    check = len(sys.argv) > 1 and sys.argv[1] == "--check"
    if check and len(sys.argv) >= 5:
        new_path, routed_path = sys.argv[2:4]
        libraries = sys.argv[4:]
    elif not check and len(sys.argv) >= 6:
        new_path, routed_path, plan_path, report_path = sys.argv[1:5]
        libraries = sys.argv[5:]
    else:
        sys.exit(__doc__)
    functions = read_functions(libraries)
    new = Netlist(new_path, functions)
    routed = Netlist(routed_path, functions)

    generator = random.Random(2026)
    drawn = {}

    # Four quarters of the patterns with a 1 drawn at 1/2, 1/8, 7/8 and
    # 1/32, so that wide compares and rare enables also see their other value
    def draw(key):
        if key not in drawn:
            quarter = PATTERNS // 4
            words = [generator.getrandbits(quarter) for _ in range(5)]
            half = words[0]
            eighth = words[0] & words[1] & words[2]
            seven_eighths = words[0] | words[1] | words[3]
            thirty_second = words[0] & words[1] & words[2] & words[3] & words[4]
            drawn[key] = (half | eighth << quarter | seven_eighths << 2 * quarter
                          | thirty_second << 3 * quarter)
        return drawn[key]

    # Functional mode: scan and test controls at 0
    def inputs(key):
        if key.split("[")[0] in ("scan_en", "test_mode"):
            return 0
        return draw("input " + key)

    def states(name):
        return draw("state " + name)

    new_sim = Simulation(new, functions, states, inputs)
    routed_sim = Simulation(routed, functions, states, inputs)

    routed_flops = {register_name(name): name for name in routed.flops()}
    new_flops = new.flops()

    # A register whose fan-in reaches a new register has changed, whatever
    # the patterns show
    new_registers = {name for name in new_flops if register_name(name) not in routed_flops}
    reaches_new = {}

    def reaches(bit):
        stack = [bit]
        order = []
        while stack:
            current = stack.pop()
            if current in reaches_new or current in order:
                continue
            order.append(current)
            driver = new.driver.get(current)
            if driver is None:
                continue
            master, pins, _ = new.cells[driver[0]]
            if FLOP.match(master) or CLOCK_GATE.match(master) or LATCH.match(master):
                continue
            stack.extend(pins[pin] for pin in functions[master]["inputs"] if pin in pins)
        for current in reversed(order):
            driver = new.driver.get(current)
            if driver is None:
                reaches_new[current] = False
                continue
            master, pins, _ = new.cells[driver[0]]
            if FLOP.match(master) or CLOCK_GATE.match(master) or LATCH.match(master):
                reaches_new[current] = driver[0] in new_registers
                continue
            reaches_new[current] = any(reaches_new.get(pins[pin], False)
                                       for pin in functions[master]["inputs"] if pin in pins)
        return reaches_new[bit]

    # Endpoints: D inputs of registers, clock gate enables, output ports
    endpoints = []
    unchanged = 0
    for name, (master, pins, _) in sorted(new_flops.items()):
        register = register_name(name)
        target = routed_flops.get(register)
        if target is None:
            endpoints.append(("new", name, None))
            continue
        if reaches(pins["D"]) or new_sim.get(pins["D"]) != routed_sim.get(routed.cells[target][1]["D"]):
            endpoints.append(("changed", name, target))
        else:
            unchanged += 1
    for name, (master, pins, _) in sorted(new.cells.items()):
        if CLOCK_GATE.match(master):
            if name not in routed.cells:
                sys.exit(f"eco_patch: clock gate {name} is not in the routed netlist")
            if new_sim.get(pins["ENA"]) != routed_sim.get(routed.cells[name][1]["ENA"]):
                sys.exit(f"eco_patch: enable of clock gate {name} changed; not handled")
    for name, port in new.ports.items():
        if port["direction"] != "output":
            continue
        for index, bit in enumerate(port["bits"]):
            routed_bit = routed.ports[name]["bits"][index]
            if name.startswith("scan_out"):
                continue
            if new_sim.get(bit) != routed_sim.get(routed_bit):
                sys.exit(f"eco_patch: output {name}[{index}] changed; not handled")
    removed = sorted(set(routed_flops) - {register_name(name) for name in new_flops})
    if check:
        for kind, name, _ in endpoints:
            print(f"eco_patch: {kind} register {name}")
        for name in removed:
            print(f"eco_patch: register {name} is missing from the patched netlist")
        verdict = "PASS" if not endpoints and not removed else "FAIL"
        print(f"ECO CHECK {verdict}: {len(new_flops)} registers, {unchanged} with the patched netlist's next state, "
              f"{len(endpoints)} changed or missing in the database, {len(removed)} not in the patched netlist")
        sys.exit(0 if verdict == "PASS" else 1)
    if removed:
        sys.exit(f"eco_patch: registers removed by the change are not handled: {removed[:5]}")

    # Functions that the routed netlist already computes. Through buffers
    # the net nearest to the source that also feeds logic is taken, so that
    # a copied cell loads as few hold and repair buffers as it can.
    known = {}
    for bit in routed.driver:
        cell, pin = routed.driver[bit]
        master = routed.cells[cell][0]
        if FLOP.match(master) or CLOCK_GATE.match(master) or LATCH.match(master):
            continue
        value = routed_sim.get(bit)
        if value not in (0, MASK):
            known.setdefault(value, []).append(bit)
    for name in routed.flops():
        for pin, bit in routed.cells[name][1].items():
            if pin in ("QN", "Q"):
                known.setdefault(routed_sim.get(bit), []).append(bit)

    # A net that only feeds the next buffer of a chain is never taken, since
    # a load there delays every endpoint behind the chain. L35 took two nets
    # inside the hold chain at the drst_n port, which cost the lane's dclk
    # reset paths 32 ps of setup.
    def drives_logic(bit):
        return any(not BUFFER.match(routed.cells[cell][0]) for cell, _ in routed.loads.get(bit, []))

    # A net that reaches an input port only through its port buffer is taken
    # at the buffer's output, never at the port.
    def upstream(bit):
        chain = [bit]
        while bit in routed.driver:
            cell, _ = routed.driver[bit]
            master, pins, _ = routed.cells[cell]
            if not BUFFER.match(master) or "A" not in pins:
                break
            source = pins["A"]
            if source in routed.port_of_bit or routed_sim.get(source) != routed_sim.get(bit):
                break
            bit = source
            chain.append(bit)
        for candidate in reversed(chain):
            if drives_logic(candidate):
                return candidate
        return bit

    # The nets of each reconnected register's old fan-in, which the flow
    # has already repaired for hold on that register's paths
    def old_cone(bit):
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = routed.driver.get(current)
            if driver is None:
                continue
            master, pins, _ = routed.cells[driver[0]]
            if FLOP.match(master) or CLOCK_GATE.match(master) or LATCH.match(master):
                continue
            stack.extend(pins[pin] for pin in functions[master]["inputs"] if pin in pins)
        return seen

    def routed_net_name(bit):
        if bit in routed.port_of_bit:
            name, index, _ = routed.port_of_bit[bit]
            width = len(routed.ports[name]["bits"])
            return name if width == 1 else f"{name}[{index}]"
        return routed.names[bit]

    # Copy of each endpoint's cone
    created_cells = []
    created_nets = []
    realized = {}
    counter = [0]

    def new_net():
        counter[0] += 1
        name = f"{CELL_PREFIX}net_{counter[0]}"
        created_nets.append(name)
        return name

    new_flop_names = {name for kind, name, _ in endpoints if kind == "new"}

    def realize(bit):
        if bit in realized:
            return realized[bit]
        if bit in ("0", "1"):
            sys.exit("eco_patch: a constant input in a copied cone is not handled")
        value = new_sim.get(bit)
        if bit in new.driver and new.driver[bit][0] in new_flop_names:
            cell, pin = new.driver[bit]
            net = new_net()
            realized[bit] = ("net", net)
            flop_outputs[cell] = (pin, net)
            return realized[bit]
        if value in known and not reaches(bit):
            preferred = [candidate for candidate in known[value] if candidate in prefer[0]]
            if preferred:
                choice = min([candidate for candidate in preferred if drives_logic(candidate)] or preferred, key=str)
            else:
                choice = min((upstream(candidate) for candidate in known[value]),
                             key=lambda candidate: (candidate in routed.driver and BUFFER.match(
                                 routed.cells[routed.driver[candidate][0]][0]) is not None, str(candidate)))
            realized[bit] = ("routed", routed_net_name(choice))
            return realized[bit]
        if bit not in new.driver:
            sys.exit(f"eco_patch: {new.names.get(bit, bit)} has no driver and no match")
        cell, pin = new.driver[bit]
        master, pins, directions = new.cells[cell]
        if FLOP.match(master) or CLOCK_GATE.match(master) or LATCH.match(master):
            sys.exit(f"eco_patch: {new.names.get(bit, bit)} comes from {cell}, which the routed netlist lacks")
        net = new_net()
        realized[bit] = ("net", net)
        inputs_of = {name: realize(pins[name]) for name in functions[master]["inputs"] if name in pins}
        counter[0] += 1
        created_cells.append({"name": f"{CELL_PREFIX}{counter[0]}", "master": master, "copy_of": cell,
                              "inputs": inputs_of, "output": (pin, net)})
        return realized[bit]

    flop_outputs = {}
    plans = []
    prefer = [set()]
    for kind, name, target in endpoints:
        master, pins, _ = new.cells[name]
        prefer[0] = old_cone(routed.cells[target][1]["D"]) if target else set()
        plans.append({"kind": kind, "name": name, "routed": target, "master": master,
                      "d": realize(pins["D"]), "clock": new.names.get(pins["CLK"], str(pins["CLK"]))})

    # Each new register is clocked by the leaf net of a routed register that
    # shares its clock net in the new netlist, the nearest one being chosen
    # by the ECO script from this list.
    siblings = {}
    for plan in plans:
        if plan["kind"] != "new":
            continue
        clock_bit = new.cells[plan["name"]][1]["CLK"]
        names = [register_name(other) for other, (m, p, _) in new_flops.items()
                 if p.get("CLK") == clock_bit and register_name(other) in routed_flops]
        if not names:
            sys.exit(f"eco_patch: no routed register shares the clock of {plan['name']}")
        # Registers of the nearest enclosing module that has any
        scope = plan["name"].split("/")[:-1]
        while scope:
            prefix = "/".join(scope) + "/"
            inside = [name for name in names if name.startswith(prefix)]
            if inside:
                names = inside
                break
            scope.pop()
        siblings[plan["name"]] = [routed_flops[other] for other in sorted(names)]

    write_plan(plan_path, plans, created_cells, created_nets, flop_outputs, siblings)
    with open(report_path, "w") as stream:
        stream.write(f"eco_patch: {len(new_flops)} registers in the new netlist, {unchanged} unchanged\n")
        for plan in plans:
            stream.write(f"endpoint {plan['kind']:8s} {plan['name']}\n")
        masters = {}
        for cell in created_cells:
            masters[cell["master"]] = masters.get(cell["master"], 0) + 1
        stream.write(f"eco_patch: {len(created_cells)} cells copied: "
                     + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) + "\n")
        used = sorted({value[1] for cell in created_cells for value in cell["inputs"].values()
                       if value[0] == "routed"} | {plan["d"][1] for plan in plans if plan["d"][0] == "routed"})
        stream.write(f"eco_patch: {len(used)} routed nets feed the copy\n")
        for name in used:
            stream.write(f"input {name}\n")
    print("".join(line for line in open(report_path) if line.startswith("eco_patch")), end="")


def tcl_name(name):
    return "{" + name + "}"


def write_plan(path, plans, cells, nets, flop_outputs, siblings):
    lines = ["# Generated by flow/jtx_lane/eco_patch.py; sourced by flow/jtx_lane/eco.tcl", ""]
    lines.append("set eco_block [ord::get_db_block]")
    lines.append("set eco_new_cells {}")
    lines.append("set eco_new_flops {}")
    for net in nets:
        lines.append(f"odb::dbNet_create $eco_block {tcl_name(net)}")
    lines.append("")

    def net_ref(value):
        kind, name = value
        return f"[eco_net {tcl_name(name)}]"

    for cell in cells:
        lines.append(f"eco_add_cell {tcl_name(cell['name'])} {cell['master']} {tcl_name(cell['copy_of'])}")
        for pin, value in sorted(cell["inputs"].items()):
            lines.append(f"eco_connect {tcl_name(cell['name'])} {pin} {net_ref(value)}")
        pin, net = cell["output"]
        lines.append(f"eco_connect {tcl_name(cell['name'])} {pin} [eco_net {tcl_name(net)}]")
    lines.append("")
    for plan in plans:
        if plan["kind"] == "new":
            pin, net = flop_outputs.get(plan["name"], ("QN", None))
            lines.append(f"eco_add_flop {tcl_name(plan['name'])} {plan['master']} "
                         f"{{{' '.join(tcl_name(name) for name in siblings[plan['name']])}}}")
            if net is not None:
                lines.append(f"eco_connect {tcl_name(plan['name'])} {pin} [eco_net {tcl_name(net)}]")
            lines.append(f"eco_connect {tcl_name(plan['name'])} D {net_ref(plan['d'])}")
        else:
            lines.append(f"eco_reconnect {tcl_name(plan['routed'])} D {net_ref(plan['d'])}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
