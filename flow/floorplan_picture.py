import sys

import klayout.db as db
import klayout.lay as lay

# A small picture of the floorplan: die, macros with their names, the units' regions (the unit with the most
# registers in each 6 um bin) and the clock from its entry through the trunk and H-tree to the taps.
# Arguments: the data written by flow/floorplan_dump.tcl, the picture.
data, picture = sys.argv[1:]

BIN = 6.0
TEXT = 6.0
UNITS = {
    "u_host_if": ("host interface", 0xB0B0B0),
    "u_desc_queue": ("descriptor queue", 0x9ACD32),
    "u_addr_gen": ("address generation", 0x66BB66),
    "u_index_fetch": ("index fetch", 0x2E8B57),
    "u_coalescer": ("coalescer", 0x6495ED),
    "u_write_path": ("write path", 0xF4A460),
    "u_wcb": ("write-combine", 0xE9967A),
    "u_read_path": ("read path", 0xDDA0DD),
    "u_assembly": ("assembly", 0xBA55D3),
    "u_apb_regs": ("APB registers", 0xFFD700),
}
SHORT = {"u_wcb.u_data_lo": "WCB0", "u_wcb.u_data_hi": "WCB1", "u_index_fetch.u_ring": "IDX",
         "u_assembly.u_bank0": "ASM0", "u_assembly.u_bank1": "ASM1", "u_assembly.u_bank2": "ASM2",
         "u_assembly.u_bank3": "ASM3", "u_coalescer.u_md_pos": "MD0", "u_coalescer.u_md_slot": "MD1"}

die = None
macros = []
counts = {}
entry = None
buffers = {}
for line in open(data):
    fields = line.split()
    if fields[0] == "die":
        die = db.DBox(*map(float, fields[1:5]))
    elif fields[0] == "macro":
        macros.append((fields[1], db.DBox(*map(float, fields[2:6]))))
    elif fields[0] == "register":
        key = (int(float(fields[2]) // BIN), int(float(fields[3]) // BIN))
        bin_counts = counts.setdefault(key, {})
        bin_counts[fields[1]] = bin_counts.get(fields[1], 0) + 1
    elif fields[0] == "clock_entry":
        entry = db.DPoint(float(fields[1]), float(fields[2]))
    elif fields[0] == "clock_buffer":
        buffers[fields[1]] = (db.DPoint(float(fields[2]), float(fields[3])), fields[4])
    else:
        raise SystemExit(f"unparsed line in {data}: {line.strip()}")
if die is None or entry is None or not macros or not counts or not buffers:
    raise SystemExit(f"{data} lacks the die, the macros, the registers, the clock entry or the clock buffers")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
unit_layers = {unit: layout.layer(10 + index, 0) for index, unit in enumerate(UNITS)}
outline = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
clock_layer = layout.layer(3, 0)
label_layer = layout.layer(4, 0)

# UNIT REGIONS
for (column, row), bin_counts in counts.items():
    unit = max(bin_counts, key=bin_counts.get)
    if unit not in unit_layers:
        raise SystemExit(f"register of an unknown unit {unit}")
    top.shapes(unit_layers[unit]).insert(db.DBox(column * BIN, row * BIN, (column + 1) * BIN, (row + 1) * BIN))

# MACROS
top.shapes(outline).insert(die)
for name, box in macros:
    top.shapes(macro_layer).insert(box)
    label = next((short for prefix, short in SHORT.items() if name.startswith(prefix)), name)
    text = db.DText(label, box.center().x, box.center().y)
    text.size = TEXT
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    if box.width() < 3 * TEXT:
        text.x = box.left - 1.6 * TEXT
    top.shapes(label_layer).insert(text)

# CLOCK
# Each buffer is joined to its driver by an L of two straight pieces, as the trunk is routed.
def driver_point(net):
    if net == "core_clk":
        return entry
    for name, (point, _) in buffers.items():
        if f"{name}_output" == net:
            return point
    return None

width = max(die.width(), die.height()) / 150
for name, (point, net) in buffers.items():
    start = driver_point(net)
    if start is None:
        raise SystemExit(f"{name} is driven by {net}, which is neither the clock port nor a trunk buffer")
    corner = db.DPoint(point.x, start.y)
    top.shapes(clock_layer).insert(db.DPath([start, corner, point], width))
    top.shapes(clock_layer).insert(db.DBox(point.x - 2 * width, point.y - 2 * width, point.x + 2 * width,
                                           point.y + 2 * width))

# LEGEND
# The units' colours in three rows under the die
legend_height = 6 * TEXT
for index, unit in enumerate(UNITS):
    x = die.left + (index % 4) * die.width() / 4
    y = die.bottom - (index // 4 + 1) * 2 * TEXT
    top.shapes(unit_layers[unit]).insert(db.DBox(x, y, x + TEXT, y + TEXT))
    text = db.DText(UNITS[unit][0], x + 1.5 * TEXT, y + TEXT / 2)
    text.size = TEXT
    text.valign = db.VAlign.VAlignCenter
    top.shapes(label_layer).insert(text)
x = die.left + 2 * die.width() / 4
y = die.bottom - 3 * 2 * TEXT
top.shapes(clock_layer).insert(db.DBox(x, y + TEXT / 3, x + TEXT, y + 2 * TEXT / 3))
text = db.DText("clock trunk, H-tree, taps", x + 1.5 * TEXT, y + TEXT / 2)
text.size = TEXT
text.valign = db.VAlign.VAlignCenter
top.shapes(label_layer).insert(text)
frame = db.DBox(die.left - 2, die.bottom - legend_height - 3, die.right + 2, die.top + 2)

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", str(TEXT))
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()


def add_layer(layer, fill, frame, pattern, width=1):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


for unit, layer in unit_layers.items():
    add_layer(layer, UNITS[unit][1], UNITS[unit][1], 0)
add_layer(macro_layer, 0x404040, 0x000000, 5, 2)
add_layer(outline, 0xFFFFFF, 0x000000, 1, 2)
add_layer(clock_layer, 0xD00000, 0xD00000, 0, 2)
add_layer(label_layer, 0x000000, 0x000000, 0)
view.max_hier()
view.zoom_box(frame)
pixels = 640
view.save_image_with_options(picture, pixels, round(pixels * frame.height() / frame.width()), 0, 0, 0, frame, False)
print(f"{picture}: {len(macros)} macros, {sum(sum(c.values()) for c in counts.values())} registers, "
      f"{len(buffers)} clock trunk, branch and tap buffers")
