#!/usr/bin/env python3
# ============================================================================
# damage_views.py : hand-off views with one known fault each
# ============================================================================

import collections
import os
import re
import shutil
import sys

import klayout.db as pya

DESIGN = "natoma_bdm"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

build = sys.argv[1] if len(sys.argv) > 1 else "build/" + DESIGN
target = sys.argv[2] if len(sys.argv) > 2 else os.path.join(build, "checks", "view_faults", "views")
shutil.rmtree(target, ignore_errors=True)
os.makedirs(target)


def read(name):
    with open(os.path.join(build, name)) as handle:
        return handle.read()


def write(name, text, original):
    if text == original:
        sys.exit("damage_views: no change made to " + name)
    with open(os.path.join(target, name), "w") as handle:
        handle.write(text)


def keep(name):
    os.symlink(os.path.abspath(os.path.join(build, name)), os.path.join(target, name))


# ----------------------------------------------------------------------------
# GDS: one standard cell without its layout
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(os.path.join(build, "final.gds"))
used = collections.Counter(instance.cell.name for instance in layout.top_cell().each_inst())
victim = next(name for name, count in used.most_common()
              if name.startswith("sg13g2_") and "fill" not in name)
layout.cell(victim).clear()
layout.write(os.path.join(target, "final.gds"))

# ----------------------------------------------------------------------------
# LEF: a lost pin
# ----------------------------------------------------------------------------
text = read("final.lef")
write("final.lef", re.sub(r"  PIN s_axis_tlast\n.*?  END s_axis_tlast\n", "", text, flags=re.S), text)

# ----------------------------------------------------------------------------
# Liberty: the fast view written with the slow corner's delays
# ----------------------------------------------------------------------------
for corner in CORNERS[:2]:
    keep("%s_%s.lib" % (DESIGN, corner))
text = read("%s_%s.lib" % (DESIGN, CORNERS[0]))
write("%s_%s.lib" % (DESIGN, CORNERS[2]),
      text.replace("%s_%s" % (DESIGN, CORNERS[0]), "%s_%s" % (DESIGN, CORNERS[2])), text)

# ----------------------------------------------------------------------------
# Netlists: a lost inverter, and a supply pin on the wrong rail
# ----------------------------------------------------------------------------
text = read("final.v")
write("final.v", re.sub(r"\n sg13g2_inv_1 [^;]*;", "", text, count=1), text)

text = read("final_power.v")
write("final_power.v", text.replace(".VDD(VDD)", ".VDD(VSS)", 1), text)

# ----------------------------------------------------------------------------
# SPEF: one net without parasitics at the fast corner
# ----------------------------------------------------------------------------
keep("final_slow.spef")
text = read("final_fast.spef")
write("final_fast.spef", re.sub(r"\n\*D_NET .*?\n\*END\n", "\n", text, count=1, flags=re.S), text)

# ----------------------------------------------------------------------------
# SDC: a pin and a port that the netlist does not have
# ----------------------------------------------------------------------------
text = read(DESIGN + "_func.sdc")
write(DESIGN + "_func.sdc", re.sub(r"\[get_pins \{([^}]+)\}\]", r"[get_pins {\1_gone}]", text, count=1), text)

text = read(DESIGN + "_scan_shift.sdc")
write(DESIGN + "_scan_shift.sdc",
      re.sub(r"\[get_ports \{([^}]+)\}\]", r"[get_ports {\1_gone}]", text, count=1), text)

print("damage_views: faulty copies in %s (%s without layout)" % (target, victim))
