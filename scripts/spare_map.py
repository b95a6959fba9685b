"""Draws the spare clusters on the core: SPARE_BOXES (from spare_cells.tcl) to SPARE_PNG."""
import os

import klayout.db as db
import klayout.lay as lay

COLOURS = {"core": 0x808080, "macro": 0x4060c0, "keepout": 0xc04040, "cluster": 0x10a010}
MARK = 12.0  # um each side of a cluster's centre, so that a cluster shows at 800 pixels

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("spare_map")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(COLOURS)}
with open(os.environ["SPARE_BOXES"]) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        x1, y1, x2, y2 = (float(number) for number in numbers)
        if kind == "cluster":
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            x1, y1, x2, y2 = x - MARK, y - MARK, x + MARK, y + MARK
        box = db.DBox(x1, y1, x2, y2)
        if kind == "core":
            top.shapes(layers[kind]).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2),
                                                      db.DPoint(x1, y2), db.DPoint(x1, y1)], 4.0))
        else:
            top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for kind, colour in COLOURS.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(COLOURS).index(kind) + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if kind in ("cluster", "macro") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["SPARE_PNG"], 800, 800)
