# ---------------------------------------------------------------------------
# eco1_picture.py  The ECO's region before and after the edit
# ---------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

release_gds, eco_gds, eco_def, picture = sys.argv[1:5]
layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
margin = 6.0
size = 600

# New cells and their outlines from the ECO's DEF
units = 1000.0
widths = {"sg13g2_and2_1": 2.40, "sg13g2_buf_2": 2.40}
boxes = []
with open(eco_def) as handle:
    for line in handle:
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        found = re.match(r"\s*- (eco1_\S+) (\S+) \+ PLACED \( (-?\d+) (-?\d+) \)", line)
        if found:
            x = int(found.group(3)) / units
            y = int(found.group(4)) / units
            boxes.append(db.DBox(x, y, x + widths.get(found.group(2), 2.40), y + 3.78))
if not boxes:
    print("eco1_picture: no eco1_ cell in " + eco_def)
    sys.exit(1)
window = db.DBox()
for box in boxes:
    window += box
window = window.enlarged(margin, margin)


def render(gds, name):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, True)
    view.load_layer_props(layer_properties)
    view.max_hier()

    # Straps above the cells and the metal fill are hidden so that the cells and signal wires show
    for layer in view.each_layer():
        if layer.name.split(".")[0] in ("TopMetal1", "TopVia1", "TopMetal2") or "fill" in layer.name.lower():
            layer.visible = False

    # The new cells' outlines, in both pictures
    layout = view.cellview(0).layout()
    marker = layout.layer(db.LayerInfo(1000, 0, "ECO cells"))
    top = view.cellview(0).cell
    for box in boxes:
        for edge in db.DPolygon(box).each_edge():
            top.shapes(marker).insert(db.DPath([edge.p1, edge.p2], 0.25))
    view.add_missing_layers()
    for layer in view.each_layer():
        if layer.source_layer == 1000:
            layer.fill_color = 0xff0000
            layer.frame_color = 0xff0000
            layer.dither_pattern = 0
    view.zoom_box(window)
    view.save_image(name, size, size)


left = picture + ".release.png"
right = picture + ".eco.png"
render(release_gds, left)
render(eco_gds, right)

# Side by side: the released layout on the left, the ECO on the right
first = lay.PixelBuffer.read_png(left)
second = lay.PixelBuffer.read_png(right)
joined = lay.PixelBuffer(2 * size + 10, size)
joined.fill(0xffffffff)
for y in range(size):
    for x in range(size):
        joined.set_pixel(x, y, first.pixel(x, y))
        joined.set_pixel(size + 10 + x, y, second.pixel(x, y))
joined.write_png(picture)
os.remove(left)
os.remove(right)
print("eco1_picture: %s, %d new cells in %.1f x %.1f um" % (picture, len(boxes), window.width(), window.height()))
