#!/usr/bin/env python3
# ============================================================================
# check_views.py : GDS and supply netlist views read back
# ============================================================================

import collections
import os
import re
import sys

DESIGN = "natoma_bdm"
# The database's own DEF is the reference, in the build that make names.
BUILD = os.environ.get("FLOW_BUILD_DIR", "build/" + DESIGN)
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
KIT_LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
]
SUPPLY_NET = {"POWER": "VDD", "GROUND": "VSS"}

faults = []


def fault(text):
    faults.append(text)
    print("FAIL: " + text)


def need(path):
    if not os.path.isfile(path):
        raise RuntimeError("missing " + path)
    return path


# ----------------------------------------------------------------------------
# Reference from the final DEF and the kit
# ----------------------------------------------------------------------------
def def_contents(path):
    """Die box, component masters by name, and signal pins."""
    die = None
    components = {}
    pins = []
    section = None
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END "):
                if section == "pins":
                    break
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET .*\+ USE SIGNAL", line)
                if match:
                    pins.append(match.group(1).replace("\\", ""))
    if die is None or not components:
        raise RuntimeError("no die area or components in " + path)
    return die, components, sorted(pins)


def kit_supply_pins():
    """Supply pins and their use, for every cell and macro of the kit."""
    supplies = collections.defaultdict(dict)
    for path in KIT_LEFS:
        macro = pin = None
        with open(need(path)) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif len(fields) >= 2 and fields[0] == "PIN":
                    pin = fields[1]
                elif len(fields) >= 2 and fields[0] == "USE" and pin and fields[1] in SUPPLY_NET:
                    supplies[macro][pin] = fields[1]
                elif len(fields) >= 2 and fields[0] == "END" and fields[1] == pin:
                    pin = None
    return supplies


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
def check_gds(view_dir):
    try:
        import klayout.db as pya
    except ImportError:
        raise RuntimeError("no klayout module in " + sys.executable)
    die, components, _ = def_contents(os.path.join(BUILD, "final.def"))

    layout = pya.Layout()
    layout.read(need(os.path.join(view_dir, "final.gds")))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        raise RuntimeError("top cells are %s, not %s alone" % (tops, DESIGN))
    top = layout.top_cell()

    box = top.bbox()
    scale = 1.0 / layout.dbu / 1000.0
    outline = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
    if outline != die:
        fault("outline %s differs from the DEF die %s" % (outline, die))

    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    expected = collections.Counter(components.values())
    for master in sorted(expected):
        if placed[master] != expected[master]:
            fault("%d instances of %s against %d in the DEF" % (placed[master], master, expected[master]))

    # The SRAMs' bit-cell kit cells are empty in the kit's own layout.
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty()
                   and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"))
    if empty:
        fault("no layout for %d cells: %s" % (len(empty), ", ".join(empty[:5])))

    return "one top cell, outline %.2f x %.2f um, %d instances of %d masters" % (
        (die[2] - die[0]) / 1000.0, (die[3] - die[1]) / 1000.0,
        sum(expected.values()), len(expected))


# ----------------------------------------------------------------------------
# Netlist with supply pins
# ----------------------------------------------------------------------------
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


def statements(path):
    """Statements of a flat netlist, with escaped names kept whole."""
    with open(need(path)) as handle:
        text = handle.read()
    return text.split(";")


def check_power_netlist(view_dir):
    _, components, pins = def_contents(os.path.join(BUILD, "final.def"))
    supplies = kit_supply_pins()

    ports = {}
    instances = {}
    for statement in statements(os.path.join(view_dir, "final_power.v")):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            declared = re.sub(r"\[\d+:\d+\]", " ", " ".join(words[1:]))
            for name in re.split(r"[\s,]+", declared.strip()):
                ports[name.lstrip("\\")] = words[0]
            continue
        if words[0] in KEYWORDS:
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fault("unread statement: " + " ".join(words)[:80])
            continue
        master, name, body = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\\\S+\s|\w+)\s*\(([^()]*)\)", body):
            connections[pin.strip().lstrip("\\")] = net.strip()
        instances[name.lstrip("\\")] = (master, connections)

    for net in ("VDD", "VSS"):
        if ports.get(net) != "inout":
            fault("supply port %s is %s" % (net, ports.get(net, "missing")))

    if len(instances) != len(components):
        fault("%d instances against %d components in the DEF" % (len(instances), len(components)))
    unconnected = 0
    for name, (master, connections) in sorted(instances.items()):
        if components.get(name) != master:
            fault("instance %s is %s, the DEF's is %s" % (name, master, components.get(name)))
            continue
        if master not in supplies:
            fault("no supply pins known for %s" % master)
            continue
        for pin, use in sorted(supplies[master].items()):
            net = connections.get(pin)
            if net is None:
                unconnected += 1
                if unconnected <= 5:
                    fault("%s/%s is not connected" % (name, pin))
            elif net != SUPPLY_NET[use]:
                fault("%s/%s (USE %s) on %s" % (name, pin, use, net))

    signal_ports = sorted(name for name in ports if name not in ("VDD", "VSS"))
    buses = {name for name in signal_ports if not name.endswith("]")}
    bits = sorted({re.sub(r"\[\d+\]$", "", pin) for pin in pins})
    if sorted(buses) != bits:
        fault("signal ports %s differ from the DEF's pins" % sorted(set(buses) ^ set(bits))[:10])

    return "%d instances, every supply pin on VDD or VSS, ports %s" % (
        len(instances), ", ".join(sorted(name for name in ports if name in ("VDD", "VSS"))))


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def main():
    if len(sys.argv) < 2 or sys.argv[1] not in ("gds", "power_netlist"):
        print("usage: check_views.py gds|power_netlist [VIEW_DIR]")
        return 2
    kind = sys.argv[1]
    view_dir = sys.argv[2] if len(sys.argv) > 2 else BUILD
    try:
        summary = check_gds(view_dir) if kind == "gds" else check_power_netlist(view_dir)
    except Exception as error:
        fault("could not check: %s" % error)
        summary = ""
    if faults:
        print("CHECK view_%s FAIL %d faults, first: %s" % (kind, len(faults), faults[0]))
        return 1
    print("CHECK view_%s PASS %s" % (kind, summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
