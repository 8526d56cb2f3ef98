import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]

UNITS = {
    "u_link_in": ("link in", 0x1f6fc0),
    "u_link_out": ("link out", 0x30c0d8),
    "u_tracker": ("tracker", 0xf08a10),
    "u_home": ("home engine", 0xd02828),
    "u_bank0": ("bank 0", 0x2a9a3a),
    "u_bank1": ("bank 1", 0xa0b020),
    "u_complete": ("completion", 0xe0b000),
    "u_dispatch": ("dispatch", 0xc0409a),
    "u_regs": ("registers", 0x8a5a30),
    "u_bridge": ("bridge", 0x6a3d9a),
}
NO_UNIT = ("no unit in the name", 0xd4d4d4)
PINS = {"west": ("link pins", 0x1f6fc0), "east": ("dispatch pins", 0xc0409a), "south": ("register, clock and test pins", 0x000000)}

die = None
macros = []
cells = []
pins = []
with open(boxes) as lines:
    for line in lines:
        kind, name, *corners = line.split()
        if kind == "die":
            die = db.Box(*map(int, [name] + corners))
        elif kind == "macro":
            macros.append((name, db.Box(*map(int, corners))))
        elif kind == "cell":
            cells.append((name.split(".")[0], db.Box(*map(int, corners))))
        elif kind == "pin":
            pins.append((name, db.Box(*map(int, corners))))
if die is None or not macros or not cells or not pins:
    sys.exit(f"{boxes} lacks the die, macros, cells or pins")

layout = db.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("units")
styles = []


def layer(colour, fill=True, width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, colour, fill, width))
    return canvas.shapes(index)


# cells, the unnamed ones first so that the named ones are drawn over them. Synthesis keeps
# the unit in the names of most flip-flops, but not of the logic between them, so each named
# cell is drawn 0.15 um larger to make its unit's area read as one.
no_unit = layer(NO_UNIT[1])
unit_layers = {unit: layer(colour) for unit, (label, colour) in UNITS.items()}
for unit, box in cells:
    if unit in unit_layers:
        unit_layers[unit].insert(box.enlarged(150))
    else:
        no_unit.insert(box)

outline = layer(0x000000, fill=False, width=2)
labels = layer(0x000000, fill=False)
outline.insert(die)


def text(string, x, y, size, rotation=db.Trans.R0, halign=db.HAlign.HAlignCenter):
    label = db.Text(string, db.Trans(rotation, x, y))
    label.size = size
    label.halign = halign
    label.valign = db.VAlign.VAlignCenter
    labels.insert(label)


# macros outlined and labelled up their length, the short ones without their bank
for name, box in macros:
    outline.insert(box)
    bank, role = name.split(".")[:2]
    role = role.replace("u_", "").replace("data", "data ")
    label = f"{bank.replace('u_bank', 'bank ')} {role}"
    if box.height() * 85 // 100 // len(label) < 4000:
        label = role
    size = min(4500, box.width() * 6 // 10, box.height() * 85 // 100 // len(label))
    text(label, box.center().x, box.center().y, size, db.Trans.R90)

# pins drawn 3 um out from the edge they sit on
reach = 3000
ticks = {side: layer(colour) for side, (label, colour) in PINS.items()}
for name, box in pins:
    gaps = {"west": box.left - die.left, "east": die.right - box.right, "south": box.bottom - die.bottom, "north": die.top - box.top}
    side = min(gaps, key=gaps.get)
    if side == "west":
        ticks[side].insert(db.Box(die.left - reach, box.bottom - 40, die.left, box.top + 40))
    elif side == "east":
        ticks[side].insert(db.Box(die.right, box.bottom - 40, die.right + reach, box.top + 40))
    elif side == "south":
        ticks[side].insert(db.Box(box.left - 60, die.bottom - reach, box.right + 60, die.bottom))
    else:
        sys.exit(f"pin {name} is on the north edge, where the floorplan has none")

# legend in three columns under the die
present = {unit for unit, box in cells}
entries = [UNITS[unit] for unit in UNITS if unit in present] + [NO_UNIT] + list(PINS.values())
column = die.width() // 3
row = 7500
swatch = 4500
top = die.bottom - reach - 6000
for index, (label, colour) in enumerate(entries):
    x = die.left + (index % 3) * column
    y = top - (index // 3) * row
    layer(colour).insert(db.Box(x, y - swatch, x + swatch, y))
    text(label, x + swatch + 1500, y - swatch // 2, 3900, halign=db.HAlign.HAlignLeft)
bottom = top - ((len(entries) + 2) // 3) * row - 3000

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.clear_layers()
for index, colour, fill, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

margin = 5000
target = db.Box(die.left - margin, bottom, die.right + margin, die.top + margin).to_dtype(layout.dbu)
width = 600
view.save_image_with_options(picture, width, round(width * target.height() / target.width()), 0, 2, 0, target, False)
