# ============================================================================
# layout_picture.py : placed cells by region with the clock trunk
# ============================================================================

import os
import re
import sys
from collections import Counter

import odb
import klayout.db as db
import klayout.lay as lay

if len(sys.argv) not in (3, 4):
    sys.exit("usage: openroad -python -exit layout_picture.py DATABASE.odb OUT.png [WIDTH]")
source, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) == 4 else 800
if not os.path.isfile(source):
    sys.exit(f"layout_picture: {source} not found")

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Each region is found by the first level of the instance names.
regions = [
    ("Input",         "#2f7ed8", ("u_axis_in", "u_nco", "u_gate_input", "u_rsync_core")),
    ("Burst buffers", "#28a745", ("buffers[",)),
    ("Trellis",       "#f28e2b", ("u_trellis", "u_scheduler", "u_counters", "u_gate_trellis")),
    ("History",       "#b07aa1", ("u_history",)),
    ("Output",        "#e15759", ("u_traceback", "u_out_fifo", "u_axis_out", "u_gate_output",
                                  "u_rsync_fec", "u_rsync_core_fec", "u_rsync_fec_core")),
    ("Registers",     "#17becf", ("u_regs", "u_rsync_cfg")),
]
other_colour = "#c8c8c8"
macro_colour = "#6e6e6e"
trunk_colour = "#000000"


def region_of_name(name):
    plain = name.replace("\\", "")
    head = plain.split(".")[0]
    for index, (_, _, prefixes) in enumerate(regions):
        for prefix in prefixes:
            if head == prefix or (prefix.endswith("[") and plain.startswith(prefix)):
                return index
    return None


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
database = odb.dbDatabase.create()
odb.read_db(database, source)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"layout_picture: {source} holds no block")
block = chip.getBlock()
micron = float(block.getDbUnitsPerMicron())
die = block.getDieArea()

skipped_types = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "CORE_TIEHIGH", "CORE_TIELOW"}
cells = []
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
        continue
    if master.isBlock():
        macros.append(inst)
    elif master.getType() not in skipped_types and not master.getName().startswith("sg13g2_fill"):
        cells.append(inst)
if not cells:
    sys.exit(f"layout_picture: {source} has no placed cells")

# ----------------------------------------------------------------------------
# Region of every cell
# ----------------------------------------------------------------------------
# Synthesis flattens the logic and keeps the hierarchy only in register
# names, so an unnamed cell takes the region that most of its neighbours on
# signal nets hold, one ring of neighbours at a time. Nets with many pins
# (resets, broadcast settings) would carry one region across the block and
# are left out.
region = {}
for inst in cells:
    found = region_of_name(inst.getName())
    if found is not None:
        region[inst.getName()] = found

neighbours = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    iterms = net.getITerms()
    if len(iterms) < 2 or len(iterms) > 24:
        continue
    names = [iterm.getInst().getName() for iterm in iterms]
    for name in names:
        neighbours.setdefault(name, set()).update(names)

pending = [inst.getName() for inst in cells if inst.getName() not in region]
while pending:
    assigned = {}
    for name in pending:
        votes = Counter(region[other] for other in neighbours.get(name, ()) if other in region)
        if votes:
            assigned[name] = min(votes, key=lambda index: (-votes[index], index))
    if not assigned:
        break
    region.update(assigned)
    pending = [name for name in pending if name not in assigned]

counts = Counter(region.get(inst.getName()) for inst in cells)
for index, (label, _, _) in enumerate(regions):
    print(f"layout_picture: {label:<14} {counts[index]:7d} cells")
print(f"layout_picture: {'other':<14} {counts[None]:7d} cells")

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------
# The trunk is every buffer that the clock script names clk_core_*, with the
# core clock mux at its root. Each of their nets is drawn from its driver to
# every load, upright first as the script lays its repeaters. The root, the
# spine and the arms to the taps are drawn heavier than the branches below.
# Only the heads of the regional trees are drawn, since their lower levels
# and padding (thousands of buffers) would hide the regions.
def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0 / micron, (box.yMin() + box.yMax()) / 2.0 / micron)


def pin_point(iterm):
    found, x, y = iterm.getAvgXY()
    if found:
        return (x / micron, y / micron)
    return centre(iterm.getInst())


main_name = re.compile(r"^clk_core_([a-z]+)_[0-9]+(_buf)?$")
head_name = re.compile(r"^clk_core_[a-z]+(_[a-z]+)*(_[0-9]+)?(_buf)?$")
trunk_buffers = [inst for inst in block.getInsts()
                 if inst.getName().startswith("clk_core_") and head_name.match(inst.getName())]
if not trunk_buffers:
    sys.exit(f"layout_picture: {source} has no clk_core_* trunk buffers")
main_buffers = [inst for inst in trunk_buffers if main_name.match(inst.getName())]
root = block.findInst("u_mux_core.u_cell")
if root is not None:
    main_buffers.append(root)

tap_labels = {"u_gate_input": "T_IN", "u_gate_buffers": "T_BUF", "u_gate_trellis": "T_TRL",
              "u_gate_output": "T_OUT"}
trunk_lines = {"main": [], "branch": []}
gates = []
for inst in trunk_buffers + ([root] if root is not None else []):
    weight = "main" if inst in main_buffers else "branch"
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not iterm.isOutputSignal():
            continue
        start = centre(inst)
        for load in net.getITerms():
            if load.isOutputSignal() or load.getInst().getName() == inst.getName():
                continue
            end = pin_point(load)
            trunk_lines[weight].append((start, (start[0], end[1]), end))
            name = load.getInst().getName().split(".")[0]
            if name in tap_labels:
                gates.append((tap_labels[name], end))
print(f"layout_picture: trunk of {len(trunk_buffers)} buffers, "
      f"{len(trunk_lines['main'])} main and {len(trunk_lines['branch'])} branch wires, {len(gates)} gates")

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
die_left, die_bottom = die.xMin() / micron, die.yMin() / micron
die_right, die_top = die.xMax() / micron, die.yMax() / micron
die_width = die_right - die_left
scale = die_width / (width * 0.96)
legend_height = 44 * scale
margin = 0.02 * width * scale
frame = db.DBox(die_left - margin, die_bottom - legend_height - margin, die_right + margin, die_top + margin)
height = int(round(width * frame.height() / frame.width()))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")


def new_layer(number, colour, fill=True, line=1):
    index = layout.layer(number, 0)
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = line
    node.transparent = False
    return index, node


def box_of(inst):
    box = inst.getBBox()
    return db.DBox(box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron)


layers = []
other_index, other_node = new_layer(50, other_colour)
layers.append(other_node)
region_layers = []
for index, (_, colour, _) in enumerate(regions):
    layer_index, node = new_layer(51 + index, colour)
    region_layers.append(layer_index)
    layers.append(node)
macro_index, macro_node = new_layer(60, "#e6e6e6")
macro_node.frame_color = int(macro_colour[1:], 16)
macro_node.width = 2
layers.append(macro_node)
outline_index, outline_node = new_layer(61, macro_colour, fill=False, line=1)
layers.append(outline_node)
branch_index, branch_node = new_layer(69, "#505050")
layers.append(branch_node)
trunk_index, trunk_node = new_layer(70, trunk_colour)
layers.append(trunk_node)
gate_index, gate_node = new_layer(71, "#ffffff")
gate_node.frame_color = int(trunk_colour[1:], 16)
gate_node.width = 2
layers.append(gate_node)
text_index, text_node = new_layer(80, "#202020")
layers.append(text_node)

# Cells and macros
for inst in cells:
    found = region.get(inst.getName())
    layer_index = other_index if found is None else region_layers[found]
    top.shapes(layer_index).insert(box_of(inst))
for inst in macros:
    top.shapes(macro_index).insert(box_of(inst))
top.shapes(outline_index).insert(db.DBox(die_left, die_bottom, die_right, die_top))

# Trunk, with each regional gate as a ring and its tap name beside it
for weight, pixels in (("branch", 1.5), ("main", 4.0)):
    for points in trunk_lines[weight]:
        path = db.DPath([db.DPoint(x, y) for x, y in points], pixels * scale)
        top.shapes(trunk_index if weight == "main" else branch_index).insert(path)
for inst in main_buffers:
    x, y = centre(inst)
    top.shapes(trunk_index).insert(db.DBox(x - 3 * scale, y - 3 * scale, x + 3 * scale, y + 3 * scale))
generator = db.TextGenerator.default_generator()
for label, (x, y) in gates:
    top.shapes(trunk_index).insert(db.DBox(x - 7 * scale, y - 7 * scale, x + 7 * scale, y + 7 * scale))
    top.shapes(gate_index).insert(db.DBox(x - 4 * scale, y - 4 * scale, x + 4 * scale, y + 4 * scale))
    text = generator.text(label, layout.dbu, 12 * scale)
    left = x + 10 * scale
    bottom = y - 6 * scale
    text.move(int(round(left / layout.dbu)), int(round(bottom / layout.dbu)))
    label_box = text.bbox().to_dtype(layout.dbu).enlarged(2 * scale, 2 * scale)
    top.shapes(gate_index).insert(label_box)
    top.shapes(text_index).insert(text)

# Legend
# The keys are spread over the width of the die, and the lettering shrinks
# where they would not fit.
entries = [(label, region_layers[index]) for index, (label, _, _) in enumerate(regions)]
entries += [("Other", other_index), ("Macros", macro_index), ("Trunk", trunk_index), ("Branches", branch_index)]
key_size = 12 * scale
text_size = 13 * scale
widths = [generator.text(label, layout.dbu, text_size).bbox().width() * layout.dbu for label, _ in entries]
needed = sum(widths) + len(entries) * (key_size + 5 * scale) + (len(entries) - 1) * 8 * scale
if needed > die_width:
    shrink = (die_width - (len(entries) * (key_size + 5 * scale) + (len(entries) - 1) * 8 * scale)) / sum(widths)
    text_size *= shrink
    widths = [size * shrink for size in widths]
gap = (die_width - sum(widths) - len(entries) * (key_size + 5 * scale)) / (len(entries) - 1)
x = die_left
y = die_bottom - legend_height + 10 * scale
for (label, layer_index), text_width in zip(entries, widths):
    top.shapes(layer_index).insert(db.DBox(x, y, x + key_size, y + key_size))
    text = generator.text(label, layout.dbu, text_size)
    text.move(int(round((x + key_size + 5 * scale) / layout.dbu)), int(round((y - 1 * scale) / layout.dbu)))
    top.shapes(text_index).insert(text)
    x += key_size + 5 * scale + text_width + gap

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------
if os.path.exists(picture):
    os.remove(picture)
view.show_layout(layout, False)
view.clear_layers()
for node in layers:
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.save_image_with_options(picture, width, height, 0, 3, 0, frame, False)
if not os.path.isfile(picture):
    sys.exit(f"layout_picture: {picture} was not written")
print(f"layout_picture: wrote {picture} ({width} x {height})")
