#!/usr/bin/env python3
"""eco1_match.py : points of the changed cones that the start already computes

An ECO copies the fan-in cones of its new and changed register pins from the
patched copy's synthesis. Synthesis restructures such a cone as a whole (the
read multiplexer of the register file, for one more leg), so most of its
gates have no twin of the same shape in the start, but many of its nets
compute a function that a net of the start already computes: an address
decode, or one register's gated data. Where a net of the cone equals a net of
the start, the ECO takes the start's net and copies nothing behind it, as an
ECO tool does with equivalent points. Fewer cells are copied, fewer of the
start's cells die, and fewer nets are rerouted.

The script takes both synthesized netlists as Yosys JSON, cut at every
register, macro and port (register names match in both). Each combinational
net gets a signature by simulating random words at the cuts; a cone net whose
signature equals a start net's is a candidate. Candidates are then proved by
Yosys (equiv_make, equiv_simple on the combined cones); only proved pairs are
written. An unproved candidate is left out and its gate is copied as before.
The result names each pair by driving instance and pin, since nets take new
names in the layout and instances keep theirs:

    eco_instance  eco_pin  start_instance  start_pin

Usage: eco1_match.py BASE_JSON ECO_JSON CHANGES LIBERTY OUT [--force E/P=S/P]
--force adds a pair to the proof without a signature match; the self-test
uses it to see a false pair refused.
"""

import json
import os
import random
import re
import subprocess
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1
SYMMETRIC = ("A", "B", "C", "D")


def fail(message):
    sys.stderr.write("eco1_match: %s\n" % message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty functions of the standard cells
# ----------------------------------------------------------------------------
def liberty_functions(path):
    text = open(path).read()
    functions = {}
    cells = [(m.group(1), m.end()) for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for index, (cell, start) in enumerate(cells):
        end = cells[index + 1][1] if index + 1 < len(cells) else len(text)
        body = text[start:end]
        # Flops, latches and clock gates hold state: they are cuts.
        if re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable|clock_gating_integrated_cell)\s*[(:]', body):
            continue
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            # The pin's own group, to its closing brace.
            depth, cursor = 1, pin.end()
            while depth and cursor < len(body):
                depth += {"{": 1, "}": -1}.get(body[cursor], 0)
                cursor += 1
            group = body[pin.end():cursor]
            function = re.search(r'\n\s*function\s*:\s*"([^"]+)"', group)
            if function:
                functions[(cell, pin.group(1))] = python_expression(function.group(1))
    if not functions:
        fail("no cell functions in %s" % path)
    return functions


def python_expression(function):
    """Liberty's Boolean syntax as a Python expression on integers."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\(([^()]*)\)'", r"~(\1)", expression)
    expression = re.sub(r"(\w+)'", r"~\1", expression)
    expression = re.sub(r"(\w+)\s+(?=[\w(~])", r"\1&", expression)
    compile(expression, function, "eval")
    return expression


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top):
        data = json.load(open(path))
        modules = data["modules"]
        if top not in modules:
            fail("no module %s in %s" % (top, path))
        module = modules[top]
        directions = {name: {pin: port["direction"] for pin, port in body.get("ports", {}).items()}
                      for name, body in modules.items() if name != top}
        self.cells = {}
        self.driver = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            given = cell.get("port_directions", {})
            inputs, outputs = [], []
            for pin, bits in cell["connections"].items():
                direction = given.get(pin) or directions.get(kind, {}).get(pin)
                if direction is None:
                    fail("no direction for %s/%s in %s" % (kind, pin, path))
                for index, bit in enumerate(bits):
                    (outputs if direction == "output" else inputs).append((pin, index, bit))
            self.cells[name] = (kind, inputs, outputs)
            for pin, index, bit in outputs:
                self.driver[bit] = (name, pin, index)
        self.port_of = {}
        for port, body in module["ports"].items():
            for index, bit in enumerate(body["bits"]):
                if body["direction"] == "input":
                    self.port_of[bit] = (port, index)


def is_cut(kind, functions):
    """Registers, latches and macros cut the cones; logic cells have a function."""
    return not any(cell == kind for cell, _ in functions)


def simulator(netlist, functions, tag):
    values = {}
    cells = netlist.cells

    def cut_word(key):
        return random.Random(repr(key)).getrandbits(WIDTH)

    def value(bit):
        if isinstance(bit, str):
            if bit == "1":
                return MASK
            if bit == "0":
                return 0
            return cut_word((tag, "undefined", bit))
        if bit in values:
            return values[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in values or isinstance(top, str):
                stack.pop()
                continue
            if top not in netlist.driver:
                port = netlist.port_of.get(top)
                values[top] = cut_word(("port",) + port if port else (tag, "undriven", top))
                stack.pop()
                continue
            name, pin, index = netlist.driver[top]
            kind, inputs, _ = cells[name]
            if is_cut(kind, functions):
                values[top] = cut_word(("cut", name, pin, index))
                stack.pop()
                continue
            missing = [b for _, _, b in inputs if not isinstance(b, str) and b not in values]
            if missing:
                stack.extend(missing)
                continue
            environment = {p: value_of_ready(b) for p, _, b in inputs}
            if (kind, pin) not in functions:
                fail("no function for %s/%s (instance %s)" % (kind, pin, name))
            values[top] = eval(functions[(kind, pin)], {}, environment) & MASK
            stack.pop()
        return values[bit]

    def value_of_ready(bit):
        if isinstance(bit, str):
            return value(bit)
        return values[bit]

    return value


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
def verilog_name(text):
    return "\\" + text.replace(" ", "_") + " "


def cone_logic(netlist, functions, tag, outputs, prefix):
    """The logic behind the named output bits, cut like the simulation: its
    cut inputs by name, and its cell lines."""
    wires, inputs, body = set(), {}, []
    seen = set()
    stack = [bit for _, bit in outputs]
    while stack:
        bit = stack.pop()
        if isinstance(bit, str) or bit in seen:
            continue
        seen.add(bit)
        if bit not in netlist.driver:
            port = netlist.port_of.get(bit)
            inputs[bit] = "port:%s[%d]" % port if port else "%s:undriven:%d" % (tag, bit)
            continue
        name, pin, index = netlist.driver[bit]
        kind, cell_inputs, cell_outputs = netlist.cells[name]
        if is_cut(kind, functions):
            inputs[bit] = "cut:%s:%s:%d" % (name, pin, index)
            continue
        connections = []
        for p, _, b in cell_inputs + cell_outputs:
            if isinstance(b, str):
                connections.append(".%s(1'b%s)" % (p, "1" if b == "1" else "0"))
            else:
                connections.append(".%s(%s%d)" % (p, prefix, b))
                wires.add(b)
                stack.append(b)
        body.append("  %s %s (%s);" % (kind, verilog_name("%s_%s" % (tag, name)), ", ".join(connections)))
    return inputs, wires, body, prefix


def cone_module(module, logic, names, outputs):
    inputs, wires, body, prefix = logic
    lines = ["module %s (" % module]
    ports = ["input %s" % verilog_name(n) for n in names]
    ports += ["output m%d" % k for k, _ in outputs]
    lines.append(",\n".join("  " + p for p in ports))
    lines.append(");")
    for bit in sorted(wires | {b for _, b in outputs if not isinstance(b, str)}):
        lines.append("  wire %s%d;" % (prefix, bit))
    for bit, name in sorted(inputs.items()):
        lines.append("  assign %s%d = %s;" % (prefix, bit, verilog_name(name)))
    lines.extend(body)
    for k, bit in outputs:
        lines.append("  assign m%d = %s;" % (k, ("1'b1" if bit == "1" else "1'b0") if isinstance(bit, str)
                                           else "%s%d" % (prefix, bit)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove(pairs, base, eco, functions, liberty, folder):
    """Returns the indices of the pairs that Yosys proves equal."""
    gold_out = [(k, p[3]) for k, p in enumerate(pairs)]
    gate_out = [(k, p[2]) for k, p in enumerate(pairs)]
    gold = cone_logic(base, functions, "start", gold_out, "s")
    gate = cone_logic(eco, functions, "eco", gate_out, "e")
    # Both modules take the union of the cuts, which equiv_make pairs by name.
    names = sorted(set(gold[0].values()) | set(gate[0].values()))
    source = os.path.join(folder, "eco1_match_proof.v")
    with open(source, "w") as handle:
        handle.write(cone_module("gold", gold, names, gold_out))
        handle.write(cone_module("gate", gate, names, gate_out))
    script = os.path.join(folder, "eco1_match_proof.ys")
    status_file = os.path.join(folder, "eco1_match_status.txt")
    with open(script, "w") as handle:
        handle.write("read_liberty -ignore_miss_func %s\n" % liberty)
        handle.write("read_verilog %s\n" % source)
        handle.write("flatten gold gate\nopt_clean gold gate\n")
        handle.write("equiv_make gold gate equiv\n")
        handle.write("equiv_simple equiv\n")
        handle.write("tee -o %s equiv_status equiv\n" % status_file)
    log = os.path.join(folder, "eco1_match_proof.log")
    if os.path.exists(status_file):
        os.remove(status_file)
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(status_file):
        fail("the proof did not run, see %s" % log)
    status = open(status_file).read()
    found = re.search(r"Found (\d+) \$equiv cells", status)
    counted = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
    if not found or not counted:
        fail("no equivalence status in %s" % status_file)
    if int(found.group(1)) != len(pairs):
        fail("the proof compared %s points for %d pairs" % (found.group(1), len(pairs)))
    unproven = {int(m.group(1)) for m in re.finditer(r"Unproven \$equiv \S+: \\?m(\d+)_gold", status)}
    if int(counted.group(2)) != len(unproven):
        fail("the proof reports %s unproven points and %d were read" % (counted.group(2), len(unproven)))
    return [k for k in range(len(pairs)) if k not in unproven]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    arguments = sys.argv[1:]
    forced = []
    while "--force" in arguments:
        at = arguments.index("--force")
        forced.append(arguments[at + 1])
        del arguments[at:at + 2]
    if len(arguments) != 5:
        fail("usage: eco1_match.py BASE_JSON ECO_JSON CHANGES LIBERTY OUT [--force E/P=S/P]")
    base_json, eco_json, changes, liberty, out = arguments
    for path in (base_json, eco_json, changes, liberty):
        if not os.path.exists(path):
            fail("missing %s" % path)
    top = os.environ.get("DESIGN_NAME", "natoma_bdm")
    functions = liberty_functions(liberty)
    base = Netlist(base_json, top)
    eco = Netlist(eco_json, top)
    base_value = simulator(base, functions, "start")
    eco_value = simulator(eco, functions, "eco")

    # The roots: every input of a new register but its clock, and each
    # changed register pin.
    roots = []
    lines = open(changes).read().splitlines()
    if not lines or not lines[0].startswith("Kind"):
        fail("%s has no header" % changes)
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 3:
            fail("unparsed line in %s: %s" % (changes, line))
        kind, name, pin = fields
        if kind == "output":
            continue
        if name not in eco.cells:
            fail("register %s is not in the patched netlist" % name)
        for p, _, bit in eco.cells[name][1]:
            if (kind == "new" and p != "CLK") or (kind == "changed" and p == pin):
                roots.append(bit)
        if kind not in ("new", "changed"):
            fail("unknown change %s in %s" % (kind, changes))

    # Signatures of the start's logic nets behind the changed pins, which the
    # change would otherwise remove: they lie where the copied cone goes, so
    # a taken net brings no long wire. The first driver by name wins.
    start_roots = []
    for line in lines[1:]:
        kind, name, pin = line.split()
        if kind == "changed":
            if name not in base.cells:
                fail("register %s is not in the start's netlist" % name)
            start_roots.extend(b for p, _, b in base.cells[name][1] if p == pin)
    start_cone, stack = set(), list(start_roots)
    while stack:
        bit = stack.pop()
        if isinstance(bit, str) or bit in start_cone or bit not in base.driver:
            continue
        name, pin, index = base.driver[bit]
        kind, inputs, _ = base.cells[name]
        if is_cut(kind, functions):
            continue
        start_cone.add(bit)
        stack.extend(b for _, _, b in inputs)
    start_net = {}
    for bit in start_cone:
        name, pin, index = base.driver[bit]
        signature = base_value(bit)
        if signature not in start_net or (name, pin) < start_net[signature][:2]:
            start_net[signature] = (name, pin, bit)

    # Candidates: every logic net of the cones.
    candidates, seen, stack = [], set(), list(roots)
    while stack:
        bit = stack.pop()
        if isinstance(bit, str) or bit in seen or bit not in eco.driver:
            continue
        seen.add(bit)
        name, pin, index = eco.driver[bit]
        kind, inputs, _ = eco.cells[name]
        if is_cut(kind, functions):
            continue
        match = start_net.get(eco_value(bit))
        if match:
            candidates.append((name, pin, bit, match[2], match[0], match[1]))
        stack.extend(b for _, _, b in inputs)
    for item in forced:
        left, right = item.split("=")
        eco_name, eco_pin = left.rsplit("/", 1)
        start_name, start_pin = right.rsplit("/", 1)
        eco_bit = [b for p, _, b in eco.cells[eco_name][2] if p == eco_pin][0]
        start_bit = [b for p, _, b in base.cells[start_name][2] if p == start_pin][0]
        candidates.append((eco_name, eco_pin, eco_bit, start_bit, start_name, start_pin))
    candidates.sort(key=lambda c: (c[0], c[1]))

    folder = os.path.dirname(os.path.abspath(base_json))
    # equiv_make joins each pair's two nets into one, so that a proof behind it
    # takes the pair as equal. A pair is only proved once every pair it rests
    # on is: the refused are dropped and the rest proved again until none is
    # refused.
    kept = list(range(len(candidates)))
    rounds = 0
    while kept:
        rounds += 1
        subset = [candidates[k] for k in kept]
        proved_subset = prove(subset, base, eco, functions, liberty, folder)
        if len(proved_subset) == len(subset):
            break
        kept = [kept[k] for k in proved_subset]
    proved = kept
    print("eco1_match: %d proof rounds" % rounds)
    with open(out, "w") as handle:
        handle.write("# Generated by flow/eco1_match.py: nets of the changed cones that a start\n")
        handle.write("# net computes, proved equal; the ECO takes the start's net there.\n")
        handle.write("# eco_instance eco_pin start_instance start_pin\n")
        for k in proved:
            name, pin, _, _, start_name, start_pin = candidates[k]
            handle.write("%s %s %s %s\n" % (name, pin, start_name, start_pin))
    print("eco1_match: %d cone nets, %d candidates, %d proved, %d refused"
          % (len(seen), len(candidates), len(proved), len(candidates) - len(proved)))
    for item in forced:
        left = item.split("=")[0]
        if any("%s/%s" % (candidates[k][0], candidates[k][1]) == left for k in proved):
            print("eco1_match: forced pair %s proved" % item)
        else:
            print("eco1_match: forced pair %s refused" % item)


if __name__ == "__main__":
    main()
