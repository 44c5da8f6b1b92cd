#!/usr/bin/env python3
# ============================================================================
# gate_sim_setup.py : netlist, wrapper and cell models for Icarus
# ============================================================================

import os
import re
import sys
from collections import OrderedDict

if len(sys.argv) != 3:
    sys.exit("usage: gate_sim_setup.py NETLIST OUTPUT_FOLDER")
netlist, folder = sys.argv[1:]
top = "natoma_bdm"
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
cell_folder = os.path.join(kit, "sg13g2_stdcell", "verilog")
sram_folder = os.path.join(kit, "sg13g2_sram", "verilog")

with open(netlist) as handle:
    text = handle.read()

# ----------------------------------------------------------------------------
# Ports of the top module
# ----------------------------------------------------------------------------
start = re.search(r"^module\s+%s\s*\(" % top, text, re.M)
if not start:
    sys.exit("gate_sim_setup: no module %s in %s" % (top, netlist))
end = text.find("endmodule", start.end())
body = text[start.end():end]

declaration = re.compile(
    r"^\s*(input|output)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
    r"(\\\S+|[A-Za-z_]\w*)\s*;", re.M)
ports = OrderedDict()
for match in declaration.finditer(body):
    direction, _, high, low, name = match.groups()
    bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
    if bit:
        entry = ports.setdefault(bit.group(1), {"direction": direction, "bits": {}})
        entry["bits"][int(bit.group(2))] = name + " "
    elif high is not None:
        ports[name] = {"direction": direction, "vector": (int(high), int(low))}
    else:
        ports[name] = {"direction": direction}
if not ports:
    sys.exit("gate_sim_setup: no ports found on %s" % top)

# ----------------------------------------------------------------------------
# Netlist under a new name, and a wrapper with vector ports
# ----------------------------------------------------------------------------
inner = top + "_netlist"
renamed = text[:start.start()] + "module %s (" % inner + text[start.end():]

# The clock-tree step names some buffers after the nets that they drive,
# which Verilog does not allow in one module, so those instances are renamed.
wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_]\w*)\s*;", renamed, re.M))
clashes = []


def rename_instance(match):
    name = match.group(2).rstrip()
    if name in wires:
        clashes.append(name)
        return "%s%s_cell (" % (match.group(1), name)
    return match.group(0)


renamed = re.sub(r"^(\s*sg13g2_\w+\s+)(\\\S+ |[A-Za-z_]\w*)\s*\(", lambda m: rename_instance(m), renamed,
                 flags=re.M)
if clashes:
    print("gate_sim_setup: %d instances renamed, as their nets carry the same name" % len(clashes))
with open(os.path.join(folder, inner + ".v"), "w") as handle:
    handle.write(renamed)

lines = ["module %s (" % top, ",\n".join("    " + name for name in ports), ");"]
connections = []
for name, entry in ports.items():
    if "bits" in entry:
        width = max(entry["bits"]) + 1
        if sorted(entry["bits"]) != list(range(width)):
            sys.exit("gate_sim_setup: port %s has missing bits" % name)
        lines.append("    %s [%d:0] %s;" % (entry["direction"], width - 1, name))
        for index in range(width):
            connections.append("        .%s(%s[%d])" % (entry["bits"][index], name, index))
    else:
        if "vector" in entry:
            lines.append("    %s [%d:%d] %s;" % (entry["direction"], *entry["vector"], name))
        else:
            lines.append("    %s %s;" % (entry["direction"], name))
        connections.append("        .%s(%s)" % (name, name))
lines += ["    %s u_netlist (" % inner, ",\n".join(connections), "    );", "endmodule"]
with open(os.path.join(folder, top + "_wrapper.v"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

# ----------------------------------------------------------------------------
# Cell models with a clock-to-Q delay
# ----------------------------------------------------------------------------
# The kit's flops switch Q with no delay, so a flop whose clock passes a gate
# or a buffer would sample the new Q of a flop upstream in the same time
# step. The run-time copy gives every flop output 0.1 ns.
with open(os.path.join(cell_folder, "sg13g2_stdcell.v")) as handle:
    cells = handle.read()
flops = 0
def delay_outputs(match):
    global flops
    module = match.group(0)
    if "ihp_dff" not in module:
        return module
    flops += 1
    return re.sub(r"^(\s*)buf \((Q|Q_N),", r"\1buf #0.1 (\2,", module, flags=re.M)
cells = re.sub(r"^module .*?^endmodule", delay_outputs, cells, flags=re.M | re.S)
if flops == 0:
    sys.exit("gate_sim_setup: no flop models found in the kit")
with open(os.path.join(folder, "cells.v"), "w") as handle:
    handle.write(cells)

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
files = [os.path.join(folder, top + "_wrapper.v"), os.path.join(folder, inner + ".v"),
         os.path.join(folder, "cells.v"), os.path.join(cell_folder, "sg13g2_udp.v")]
for macro in sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M))):
    files.append(os.path.join(sram_folder, macro + ".v"))
files.append(os.path.join(sram_folder, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
missing = [name for name in files if not os.path.exists(name)]
if missing:
    sys.exit("gate_sim_setup: missing " + ", ".join(missing))
with open(os.path.join(folder, "files.f"), "w") as handle:
    handle.write("\n".join(files) + "\n")

print("gate_sim_setup: %d ports, %d flop models delayed, %d files"
      % (len(ports), flops, len(files)))
