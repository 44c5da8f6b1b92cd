#!/usr/bin/env python3
# ============================================================================
# check_ir_em.py : supply current density and static IR drop
# ============================================================================

import argparse
import collections
import csv
import json
import os
import re
import subprocess
import sys
import tomllib


def give_up(text):
    print("CHECK ir_em FAIL " + text)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", default="build/signoff/natoma_bdm")
parser.add_argument("--odb", default="build/natoma_bdm/final.odb")
parser.add_argument("--limits", default="signoff/natoma_bdm.limits.toml")
parser.add_argument("--work", default="build/natoma_bdm/checks/ir_em")
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()
os.makedirs(arguments.work, exist_ok=True)

# ----------------------------------------------------------------------------
# Static drop from the sign-off report
# ----------------------------------------------------------------------------
try:
    with open(arguments.limits, "rb") as handle:
        drop_limit = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
    give_up("no ir_drop_pct in %s (%s)" % (arguments.limits, error))

report_file = os.path.join(arguments.signoff, "report.json")
try:
    with open(report_file) as handle:
        items = json.load(handle)["checks"]["ir"]["items"]
except (OSError, KeyError, ValueError) as error:
    give_up("no ir check in %s (%s)" % (report_file, error))

drops = {}
for item in items:
    match = re.fullmatch(r"drop/(\S+)", item["name"])
    if not match:
        continue
    value = re.match(r"([0-9.eE+-]+) %", item["text"])
    if item["status"] == "error" or not value:
        give_up("drop of %s not measured: %s" % (match.group(1), item["text"]))
    drops[match.group(1)] = (float(value.group(1)), item["text"])
for rail in ("VDD", "VSS"):
    if rail not in drops:
        give_up("no drop for %s in %s" % (rail, report_file))

# ----------------------------------------------------------------------------
# Current limits from the technology LEF
# ----------------------------------------------------------------------------
# Routing layers are limited in mA per um of width, cut layers in mA per cut.
tech_lef = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell",
                        "lef", "sg13g2_tech.lef")
try:
    with open(tech_lef) as handle:
        lef = handle.read()
except OSError as error:
    give_up("technology LEF unreadable (%s)" % error)
kinds = {}
limits = {}
order = []
for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", lef, re.M | re.S):
    kind = re.search(r"TYPE\s+(\w+)", body)
    kinds[name] = kind.group(1) if kind else ""
    if kinds[name] in ("ROUTING", "CUT"):
        order.append(name)
    density = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)", body)
    if density:
        limits[name] = float(density.group(1))

# The cut layer between two routing layers follows the LEF's order.
cut_between = {}
for index in range(1, len(order) - 1):
    below, cut, above = order[index - 1:index + 2]
    if kinds[cut] == "CUT" and kinds[below] == kinds[above] == "ROUTING":
        cut_between[(below, above)] = cut

# ----------------------------------------------------------------------------
# Supply geometry from the database
# ----------------------------------------------------------------------------
if not os.path.isfile(arguments.odb):
    give_up("missing " + arguments.odb)
geometry_file = os.path.join(arguments.work, "supply_shapes.tsv")
dump = os.path.join(arguments.work, "supply_shapes.tcl")
with open(dump, "w") as handle:
    handle.write("""
read_db %s
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open %s w]
proc box {kind net layer extra rect} {
    global out dbu
    puts $out [join [list $kind $net $layer $extra \\
        [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \\
        [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]] \\t]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                box wire $name [[$shape getTechLayer] getName] - $shape
                continue
            }
            set via [$shape getBlockVia]
            if {$via ne "NULL" && [$via hasParams]} {
                set params [$via getViaParams]
                set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
                set layer [[$params getCutLayer] getName]
            } else {
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                set cuts 0
                foreach cut [$via getBoxes] {
                    if {[[$cut getTechLayer] getType] eq "CUT"} {
                        set layer [[$cut getTechLayer] getName]
                        incr cuts
                    }
                }
            }
            box via $name $layer $cuts $shape
        }
    }
    foreach iterm [$net getITerms] {
        foreach {layer rect} [join [$iterm getGeometries]] {
            box pin $name [$layer getName] - $rect
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach rect [$bpin getBoxes] {
                box pin $name [[$rect getTechLayer] getName] - $rect
            }
        }
    }
}
close $out
""" % (arguments.odb, geometry_file))
try:
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", dump],
                            capture_output=True, text=True, timeout=arguments.timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    give_up("supply shapes not read from %s (%s)" % (arguments.odb, error))
if result.returncode != 0 or not os.path.isfile(geometry_file):
    give_up("supply shapes not read from %s: %s" % (arguments.odb, result.stdout[-300:] + result.stderr[-300:]))

# Shapes are kept in 10 um bins of both coordinates.
BIN = 10.0
wires = collections.defaultdict(list)
vias = collections.defaultdict(list)
with open(geometry_file) as handle:
    for kind, net, layer, extra, *box in csv.reader(handle, delimiter="\t"):
        x0, y0, x1, y1 = map(float, box)
        target = vias if kind == "via" else wires
        entry = (x0, y0, x1, y1, layer, int(extra) if kind == "via" else 0)
        for column in range(int(x0 // BIN), int(x1 // BIN) + 1):
            for row in range(int(y0 // BIN), int(y1 // BIN) + 1):
                target[(net, column, row)].append(entry)


def near(table, net, x, y, slack=0.0):
    return [entry for entry in table.get((net, int(x // BIN), int(y // BIN)), ())
            if entry[0] - slack <= x <= entry[2] + slack and entry[1] - slack <= y <= entry[3] + slack]


def across(table, net, left, bottom, right, top, slack=0.0):
    found = set()
    for column in range(int((left - slack) // BIN), int((right + slack) // BIN) + 1):
        for row in range(int((bottom - slack) // BIN), int((top + slack) // BIN) + 1):
            found.update(entry for entry in table.get((net, column, row), ())
                         if entry[0] - slack <= right and left <= entry[2] + slack
                         and entry[1] - slack <= top and bottom <= entry[3] + slack)
    return found


# ----------------------------------------------------------------------------
# Segments and vias against their limits
# ----------------------------------------------------------------------------
summary = []
stray = 0
failed = False
worst_overall = 0.0
for rail in sorted(drops):
    current_file = os.path.join(arguments.signoff, "ir", rail + ".current.csv")
    if not os.path.isfile(current_file):
        give_up("missing " + current_file)
    worst = {}
    over = []
    unmatched = []
    rows = 0
    with open(current_file) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7 or "Current" not in header[6]:
            give_up("unexpected header in %s: %s" % (current_file, header))
        for fields in reader:
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = fields
                x0, y0, x1, y1, amperes = map(float, (x0, y0, x1, y1, amperes))
            except ValueError:
                give_up("unparsed line %d of %s: %s" % (rows + 2, current_file, fields))
            rows += 1
            milliamperes = abs(amperes) * 1e3

            if layer0 == layer1:
                # A segment takes the width of the widest shape along it.
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                along_x = abs(x1 - x0) >= abs(y1 - y0)
                widths = [(entry[3] - entry[1]) if along_x else (entry[2] - entry[0])
                          for entry in near(wires, rail, x, y) if entry[4] == layer0]

                # The solver joins each cell pin to its rail by a short link that
                # lies on no shape. It is judged at the width of the shape at its end.
                if not widths:
                    widths = [min(entry[2] - entry[0], entry[3] - entry[1])
                              for point in ((x0, y0), (x1, y1))
                              for entry in near(wires, rail, *point) if entry[4] == layer0]
                if not widths:
                    unmatched.append(fields)
                    continue
                layer, load = layer0, milliamperes / max(widths)
                unit = "mA/um"
            else:
                # The solver puts each end of a via on a node of its own layer,
                # which may lie a few um off the cuts where another via array
                # overlaps them. The via is the one that the span between the
                # two nodes crosses, and of several the one with fewest cuts.
                cut = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
                found = [entry[5] for entry in across(vias, rail, min(x0, x1), min(y0, y1),
                                                      max(x0, x1), max(y0, y1), 0.005)
                         if entry[4] == cut and entry[5] > 0]
                if not found:
                    unmatched.append(fields)
                    continue
                layer, load = cut, milliamperes / min(found)
                unit = "mA/cut"

            if layer not in limits:
                give_up("no DCCURRENTDENSITY for %s in %s" % (layer, tech_lef))
            ratio = load / limits[layer]
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, load, unit, x1, y1)
            if ratio > 1.0:
                over.append((ratio, layer, x1, y1))

    if rows == 0:
        give_up("no segments in " + current_file)
    print("%s: %d resistors, %d over the limit, %d without a shape" % (rail, rows, len(over), len(unmatched)))
    print("  %-10s %10s %10s %8s   %s" % ("Layer", "Worst", "Limit", "Share", "At (um)"))
    for layer in order:
        if layer in worst:
            ratio, load, unit, x, y = worst[layer]
            print("  %-10s %10.4f %10.4f %7.1f%%   (%.2f, %.2f) %s"
                  % (layer, load, limits[layer], 100 * ratio, x, y, unit))
            worst_overall = max(worst_overall, ratio)
    for ratio, layer, x, y in sorted(over, reverse=True)[:10]:
        print("  over: %s at (%.2f, %.2f), %.0f%% of the limit" % (layer, x, y, 100 * ratio))
    for fields in unmatched[:10]:
        print("  no shape: " + ",".join(fields))
    if over or unmatched:
        failed = True
    stray += len(unmatched)

    share, text = drops[rail]
    print("  static drop %s (limit %.1f %%)" % (text, drop_limit))
    if share > drop_limit:
        failed = True
    summary.append("%s drop %.3g%%" % (rail, share))

figure = "%s, worst current %.0f%% of its limit" % (", ".join(summary), 100 * worst_overall)
if stray:
    figure += ", %d resistor%s without a shape" % (stray, "" if stray == 1 else "s")
print("CHECK ir_em %s %s" % ("FAIL" if failed else "PASS", figure))
sys.exit(1 if failed else 0)
