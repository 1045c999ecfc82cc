# PNG of the boxes and wires from top_floorplan_picture.tcl:
# klayout -zz -r top_floorplan_picture.py -rd boxes=FILE -rd image=FILE.png
import pya

# kind: frame colour, fill colour, dither pattern (-1 for outline only)
# Texts are drawn in the view's text colour. Their layer has the background
# as its frame colour, which hides the dot that marks each text's origin.
styles = {
    "die": (0xffffff, 0x000000, -1),
    "partition": (0x7f95e6, 0x141c38, 0),
    "cells_low": (0x3a3a3a, 0x3a3a3a, 0),
    "cells_mid": (0x5c5c5c, 0x5c5c5c, 0),
    "cells_high": (0x8c8c8c, 0x8c8c8c, 0),
    "ram": (0x9fb3ff, 0x4363d8, 0),
    "wire": (0xffe119, 0xffe119, 0),
    "buffer": (0xf58231, 0xf58231, 0),
    "spine_root": (0xf032e6, 0xf032e6, 0),
    "pin": (0xffe119, 0xffe119, 0),
    "text": (0x000000, 0x000000, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(styles)}


def label(text, x, y, size, centred=True):
    shape = pya.Text(text, pya.Trans(x, y))
    shape.size = int(size / layout.dbu)
    if centred:
        shape.halign = pya.Text.HAlignCenter
        shape.valign = pya.Text.VAlignCenter
    top.shapes(layers["text"]).insert(shape)


# Boxes, wires and labels
# Small cells and pins are grown to stay visible at about 0.6 um a pixel.
cells = {"cells_low": pya.Region(), "cells_mid": pya.Region(), "cells_high": pya.Region()}
grow = {"buffer": 1200, "spine_root": 1500, "pin": 1500}
die = None
port = None
with open(boxes) as lines:
    for line in lines:
        kind, *values = line.split()
        if kind == "label":
            label(values[0], int(values[1]), int(values[2]), 12.0)
            continue
        if kind == "density":
            density = float(values[0])
            level = "cells_high" if density >= 0.6 else "cells_mid" if density >= 0.3 else "cells_low"
            cells[level].insert(pya.Box(*(int(value) for value in values[1:])))
            continue
        x0, y0, x1, y1 = (int(value) for value in values)
        if kind == "wire":
            path = pya.Path([pya.Point(x0, y0), pya.Point(x1, y1)], 2400, 1200, 1200)
            top.shapes(layers["wire"]).insert(path)
            continue
        if kind in ("clock_pin", "clock_port"):
            if kind == "clock_port":
                port = pya.Box(x0, y0, x1, y1)
            kind = "pin"
        margin = grow.get(kind, 0)
        box = pya.Box(x0 - margin, y0 - margin, x1 + margin, y1 + margin)
        top.shapes(layers[kind]).insert(box)
        if kind == "die":
            die = box
if die is None or port is None:
    raise RuntimeError(f"{boxes} has no die or no clock port")
for kind, region in cells.items():
    top.shapes(layers[kind]).insert(region.merged())
label("clk", port.center().x, die.bottom - 9000, 10.0)

# Legend to the right of the die
entries = [
    (["partition"], "partition"),
    (["ram"], "RAM"),
    (["cells_low", "cells_mid", "cells_high"], "top std cells"),
    (["wire"], "clock net"),
    (["buffer"], "clock buffer"),
    (["spine_root"], "top_clk_spine"),
]
left = die.right + 12000
y = die.top - 12000
for kinds, text in entries:
    step = 12000 // len(kinds)
    for number, kind in enumerate(kinds):
        x = left + number * step
        if kind == "wire":
            top.shapes(layers[kind]).insert(pya.Path([pya.Point(x, y + 4000), pya.Point(x + step, y + 4000)], 2400))
        else:
            top.shapes(layers[kind]).insert(pya.Box(x, y, x + step, y + 8000))
    label(text, left + 17000, y + 1000, 8.0, centred=False)
    y -= 16000

view = pya.LayoutView()
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
# Font 3 is a scalable sans font in KLayout 0.30. The default font 0 is a
# fixed bitmap that ignores the text size.
view.set_config("text-font", "3")
view.set_config("text-color", "#ffffff")
view.clear_layers()
for number, (kind, (frame, fill, dither)) in enumerate(styles.items()):
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.frame_color = frame
    node.fill_color = fill if dither >= 0 else 0x000000
    node.dither_pattern = dither if dither >= 0 else 1
    node.width = 2 if kind in ("die", "partition") else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# The view draws texts but leaves them out of the cell's bounding box, so
# the picture area is set by hand to take in the legend and the clk label.
area = pya.Box(die.left - 6000, die.bottom - 20000, die.right + 120000, die.top + 6000)
width = 760
height = int(width * area.height() / area.width())
view.save_image_with_options(image, width, height, 0, 2, 0, pya.DBox(area.to_dtype(layout.dbu)), False)
