#!/usr/bin/env python3
# ============================================================================
# check_reset_domains.py : structural reset-domain crossing check
# ============================================================================

import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict, deque


def fail(message):
    print(f"CHECK reset_domains FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
design = json.load(open("design.json"))
top = design["top"]
rtl_files = sys.argv[1:] or design["files"]
reset_pins = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
work = os.environ.get("CHECK_WORK", f"build/{top}/checks/reset_domains")
limit = int(os.environ.get("CHECK_TIMEOUT", "600"))

if not os.environ.get("PDK_ROOT"):
    fail("PDK_ROOT is not set")
if not shutil.which("yosys"):
    fail("no yosys")

# The kit's Verilog models do not parse in Yosys (specify blocks), so the
# cell and macro interfaces come from the typical Liberty files instead.
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
libraries = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
libraries += [f"{kit}/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in design["macros"]]
for path in libraries + rtl_files:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# ----------------------------------------------------------------------------
# Flat netlist in functional mode
# ----------------------------------------------------------------------------
# Registers are named after the wire that they drive before the names are
# merged away, and scan_mode becomes a constant 0 so the scan bypass of
# every reset synchronizer folds.
os.makedirs(work, exist_ok=True)
netlist_path = f"{work}/{top}_flat.json"
commands = [f"read_liberty -lib {library}" for library in libraries] + [
    f"read_verilog {' '.join(rtl_files)}",
    f"hierarchy -check -top {top}",
    "proc",
    "rename -wire -suffix _reg t:$*dff*",
    "flatten",
    f"delete -port {top}/scan_mode",
    "connect -nounset -set scan_mode 1'b0",
    "opt_expr",
    "opt_clean",
    f"write_json {netlist_path}",
]
with open(f"{work}/flatten.ys", "w") as script:
    script.write("\n".join(commands) + "\n")

try:
    yosys = subprocess.run(["yosys", "-q", "-l", f"{work}/yosys.log", f"{work}/flatten.ys"],
                           stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=limit)
except subprocess.TimeoutExpired:
    fail(f"yosys timed out after {limit} s")
if yosys.returncode != 0 or not os.path.isfile(netlist_path):
    fail(f"yosys failed, see {work}/yosys.log")

netlist = json.load(open(netlist_path))
if top not in netlist["modules"]:
    fail(f"no module {top} in {netlist_path}")
module = netlist["modules"][top]
blackboxes = {name for name, body in netlist["modules"].items() if "blackbox" in body.get("attributes", {})}

for pin in reset_pins:
    if pin not in module["ports"]:
        fail(f"reset pin {pin} is not a port of {top}")
if "scan_mode" in module["ports"]:
    fail("scan_mode was not tied off")

# ----------------------------------------------------------------------------
# Cell roles
# ----------------------------------------------------------------------------
# Register ports: sampled inputs, asynchronous inputs, output
REGISTERS = {
    "$dff":      (("D",),                  (),               "Q"),
    "$dffe":     (("D", "EN"),             (),               "Q"),
    "$sdff":     (("D", "SRST"),           (),               "Q"),
    "$sdffe":    (("D", "EN", "SRST"),     (),               "Q"),
    "$sdffce":   (("D", "EN", "SRST"),     (),               "Q"),
    "$adff":     (("D",),                  ("ARST",),        "Q"),
    "$adffe":    (("D", "EN"),             ("ARST",),        "Q"),
    "$dffsr":    (("D",),                  ("SET", "CLR"),   "Q"),
    "$dffsre":   (("D", "EN"),             ("SET", "CLR"),   "Q"),
    "$aldff":    (("D",),                  ("ALOAD", "AD"),  "Q"),
    "$aldffe":   (("D", "EN"),             ("ALOAD", "AD"),  "Q"),
    "$memwr":    (("EN", "ADDR", "DATA"),  (),               None),
    "$memwr_v2": (("EN", "ADDR", "DATA"),  (),               None),
}
CLOCKED_READ = (("EN", "ADDR", "SRST"), ("ARST",), "DATA")

BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux", "$pmux"}
COMBINATIONAL = BITWISE | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div",
    "$mod", "$divfloor", "$modfloor", "$pow", "$bmux", "$demux", "$bweqx", "$concat", "$slice",
    "$lut", "$sop", "$memrd", "$memrd_v2",
}
IGNORED = {"$scopeinfo", "$meminit", "$meminit_v2"}
CLOCK_PIN = re.compile(r"(^|_)CLK$")
FIRST_STAGE = re.compile(r"^u_rsync_\w+\.stage1_q$")


def clocked_read(cell):
    return cell["type"] in ("$memrd", "$memrd_v2") and "1" in cell["parameters"].get("CLK_ENABLE", "0")


def role(cell):
    if cell["type"] in REGISTERS or clocked_read(cell):
        return "register"
    if cell["type"] in blackboxes:
        return "blackbox"
    if cell["type"] in COMBINATIONAL:
        return "combinational"
    if cell["type"] in IGNORED:
        return "ignored"
    return None


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
bit_names = defaultdict(list)
for name, net in module["netnames"].items():
    if not net.get("hide_name"):
        for bit in net["bits"]:
            bit_names[bit].append(name)


def net_name(bit):
    names = bit_names.get(bit)
    return min(names, key=lambda name: (name.count("."), len(name))) if names else f"net {bit}"


def sampler_name(cell_name, cell):
    if cell["type"].startswith("$memwr"):
        return cell["parameters"]["MEMID"].lstrip("\\")
    if not cell_name.startswith("$") and cell_name.endswith("_reg"):
        return cell_name[:-len("_reg")]
    if cell["type"] in blackboxes:
        return cell_name
    output = REGISTERS.get(cell["type"], CLOCKED_READ)[2]
    return net_name(cell["connections"][output][0])


# ----------------------------------------------------------------------------
# Fanout graph
# ----------------------------------------------------------------------------
cells = []
fanout = defaultdict(list)
unknown = []
for cell_name, cell in module["cells"].items():
    kind = role(cell)
    if kind is None:
        unknown.append(f"{cell['type']} ({cell_name})")
        continue
    if kind == "ignored":
        continue
    if "port_directions" not in cell:
        fail(f"no port directions on {cell_name}")
    index = len(cells)
    cells.append((cell_name, cell, kind))
    for port, bits in cell["connections"].items():
        if cell["port_directions"][port] != "output":
            for position, bit in enumerate(bits):
                if isinstance(bit, int):
                    fanout[bit].append((index, port, position))
if unknown:
    fail(f"unknown cell types: {', '.join(sorted(unknown)[:5])}")

# Undriven inputs
# A tie-off that cut a net instead of driving it would hide every path
# through that net, so each cell input must have a driver.
driven = {bit for port in module["ports"].values() if port["direction"] == "input" for bit in port["bits"]}
for _, cell, _ in cells:
    for port, bits in cell["connections"].items():
        if cell["port_directions"][port] == "output":
            driven.update(bits)
undriven = sorted({net_name(bit) for bit in fanout if bit not in driven})
if undriven:
    fail(f"{len(undriven)} undriven nets, e.g. {', '.join(undriven[:3])}")

registers = [entry for entry in cells if entry[2] == "register"]
if not registers:
    fail("no registers found")


def ports_of(cell):
    return REGISTERS.get(cell["type"], CLOCKED_READ)


def combinational_targets(cell, port, position):
    outputs = cell["connections"].get("Y")
    if cell["type"] in BITWISE and port in ("A", "B") and outputs:
        if cell["type"] in ("$mux", "$bwmux", "$pmux") or len(cell["connections"][port]) == len(outputs):
            return [outputs[position % len(outputs)]]
    return [bit for name, bits in cell["connections"].items()
            if cell["port_directions"][name] == "output" for bit in bits]


# ----------------------------------------------------------------------------
# Asynchronous change
# ----------------------------------------------------------------------------
# A label is ("pin", name) for a reset pin, or ("net", bit) for the output of
# a register cleared asynchronously by that net. A label crosses logic but
# never a register's data path.
labels = defaultdict(set)
queue = deque()
samples = []
reached = set()


def mark(bit, label):
    if isinstance(bit, int) and label not in labels[bit]:
        labels[bit].add(label)
        queue.append((bit, label))


for pin in reset_pins:
    for bit in module["ports"][pin]["bits"]:
        mark(bit, ("pin", pin))

while queue:
    bit, label = queue.popleft()
    for index, port, position in fanout[bit]:
        cell_name, cell, kind = cells[index]
        if kind == "combinational":
            for target in combinational_targets(cell, port, position):
                mark(target, label)
            continue
        reached.add(label)
        if kind == "blackbox":
            if not CLOCK_PIN.search(port):
                samples.append((index, port, label))
        else:
            sampled, asynchronous, output = ports_of(cell)
            if port in asynchronous and output:
                for target in cell["connections"][output]:
                    mark(target, ("net", bit))
            elif port in sampled:
                samples.append((index, port, label))

for pin in reset_pins:
    if ("pin", pin) not in reached:
        fail(f"reset pin {pin} reaches no register")

# ----------------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------------
findings = defaultdict(lambda: (set(), set()))
for index, port, label in samples:
    cell_name, cell, kind = cells[index]
    name = sampler_name(cell_name, cell)
    if label[0] == "pin":
        if FIRST_STAGE.match(name):
            continue
        source = f"pin {label[1]}"
    else:
        if kind == "register":
            clears = {bit for port_name in ports_of(cell)[1] for bit in cell["connections"].get(port_name, [])}
            if label[1] in clears:
                continue
        source = f"flops cleared by {net_name(label[1])}"
    if kind == "blackbox":
        detail = cell["type"]
    else:
        detail = f"{len(cell['connections'][ports_of(cell)[2] or 'DATA'])} bits"
    findings[(name, detail)][0].add(port)
    findings[(name, detail)][1].add(source)

for (name, detail), (ports, sources) in sorted(findings.items()):
    print(f"RDC {name:50} {detail:32} {'/'.join(sorted(ports)):30} <- {', '.join(sorted(sources))}")

summary = f"{len(registers)} registers, {sum(kind == 'blackbox' for _, _, kind in cells)} blackboxes, {len(reset_pins)} reset pins"
if findings:
    print(f"CHECK reset_domains FAIL {summary}, {len(findings)} findings")
    sys.exit(1)
print(f"CHECK reset_domains PASS {summary}, 0 findings")
