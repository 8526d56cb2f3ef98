"""The detailed router's violations after one pass: counts by rule and layer, the nets named most
often, and a map of the core in 10 um tiles with the macros drawn (make drc-map).

usage: drc_map.py REPORT BOXES PICTURE
REPORT is a report that the router writes after a pass (5_route_drc.rpt-N.rpt), BOXES the die
and macro outlines that flow/tcl/route.tcl writes (5_1_macros.boxes). An unparsed line stops it.
"""
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

report, boxes, picture = sys.argv[1], sys.argv[2], sys.argv[3]

# violations of the router's report, by type and layer
header = re.compile(r"^\s*violation type: (.+?)\s*$")
sources = re.compile(r"^\s*srcs:(.*)$")
comment = re.compile(r"^\s*comment:")
place = re.compile(r"^\s*bbox = \( *(-?[\d.]+), *(-?[\d.]+) *\) - \( *(-?[\d.]+), *(-?[\d.]+) *\) on Layer (\S+)\s*$")
violations = []
kind = None
nets = []
with open(report) as lines:
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if match := header.match(line):
            kind = match.group(1)
            nets = []
        elif match := sources.match(line):
            nets = match.group(1).split()
        elif comment.match(line):
            continue
        elif match := place.match(line):
            if kind is None:
                sys.exit(f"drc_map: {report}:{number}: a box before any violation type")
            x0, y0, x1, y1 = map(float, match.groups()[:4])
            violations.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2, nets))
            kind = None
        else:
            sys.exit(f"drc_map: {report}:{number}: unparsed line: {line.rstrip()}")
if kind is not None:
    sys.exit(f"drc_map: {report}: the last violation has no box")

by_kind = collections.Counter((kind, layer) for kind, layer, x, y, nets in violations)
print(f"{len(violations)} violations")
for (kind, layer), count in by_kind.most_common(20):
    print(f"  {count:7d}  {kind:28s} {layer}")

# nets named most often: clock, power or signal
by_net = collections.Counter(net for *rest, nets in violations for net in nets)
print("nets named most often")
for net, count in by_net.most_common(12):
    print(f"  {count:7d}  {net}")

with open(boxes) as lines:
    shapes = [(name, db.Box(*map(int, corners))) for name, *corners in (line.split() for line in lines)]
die = next(box for name, box in shapes if name == "die")

# violations in tiles of 10 um
tile = 10.0
columns = int(die.right / 1000 / tile) + 1
rows = int(die.top / 1000 / tile) + 1
density = numpy.zeros((rows, columns))
for kind, layer, x, y, nets in violations:
    density[min(int(y / tile), rows - 1), min(int(x / tile), columns - 1)] += 1
peak = numpy.unravel_index(density.argmax(), density.shape)
print(f"peak tile {int(density.max())} violations at x {peak[1] * tile:.0f} to {(peak[1] + 1) * tile:.0f} um, "
      f"y {peak[0] * tile:.0f} to {(peak[0] + 1) * tile:.0f} um")
ordered = numpy.sort(density, axis=None)[::-1]
share = ordered[:max(1, len(ordered) // 10)].sum() / max(1, ordered.sum())
print(f"the densest tenth of the tiles holds {100 * share:.0f}% of the violations")

bins = ((0, 0xffffff), (1, 0xfff2b0), (20, 0xffc060), (80, 0xff7030), (250, 0xc00000))
layout = db.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("violations")
layers = {low: layout.layer(number, 0) for number, (low, colour) in enumerate(bins, 10)}
outline = layout.layer(1, 0)
macro = layout.layer(2, 0)
size = int(tile * 1000)
for row in range(rows):
    for column in range(columns):
        low = max(low for low, colour in bins if density[row, column] >= low)
        canvas.shapes(layers[low]).insert(db.Box(column * size, row * size, (column + 1) * size, (row + 1) * size))
for name, box in shapes:
    canvas.shapes(outline if name == "die" else macro).insert(box)

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
styles = [(layers[low], colour, 0) for low, colour in bins] + [(outline, 0x000000, 1), (macro, 0x3050b0, 1)]
for layer, colour, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 600, 720)
