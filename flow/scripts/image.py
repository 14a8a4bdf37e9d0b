# Layout picture from placed outlines

import pya

styles = {
    "die": (0x808080, 0x000000, 1),
    "macro": (0xC08040, 0x604020, 0),
    "cell": (0x4080C0, 0x4080C0, 0),
    "flop": (0x60C060, 0x60C060, 0),
    "tap": (0x505050, 0x505050, 0),
    "pin": (0xF0F040, 0xF0F040, 0),
    "u_sched": (0xD04040, 0xD04040, 0),
    "u_regs": (0x9040C0, 0x9040C0, 0),
    "u_merge": (0x40A0A0, 0x40A0A0, 0),
    "u_alloc": (0xE09020, 0xE09020, 0),
    "u_ingress": (0x4060E0, 0x4060E0, 0),
    "u_segmenter": (0x40B040, 0x40B040, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("PLACED")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, 1)}

# Read the outlines
count = 0
with open(boxes) as lines:
    for line in lines:
        kind, x1, y1, x2, y2 = line.split()
        box = pya.DBox(float(x1), float(y1), float(x2), float(y2))
        shapes = top.shapes(layers[kind])
        if kind == "die":
            shapes.insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                     pya.DPoint(box.right, box.bottom), box.p1], 0.3))
        else:
            shapes.insert(box)
        count += 1
print(f"image: read {count} outlines from {boxes}")

# Draw macros under cells, pins on top
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
for kind in ("die", "macro", "tap", "cell", "flop", "u_sched", "u_regs", "u_merge",
             "u_alloc", "u_ingress", "u_segmenter", "pin"):
    node = pya.LayerPropertiesNode()
    node.source = f"{list(styles).index(kind) + 1}/0"
    fill, frame, dither = styles[kind]
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
bbox = top.dbbox()
scale = 1600 / max(bbox.width(), bbox.height())
view.save_image(png, int(scale * bbox.width()), int(scale * bbox.height()))
print(f"image: wrote {png}")
