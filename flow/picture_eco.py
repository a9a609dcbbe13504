import pya

# klayout -zz -r flow/picture_eco.py -rd boxes_file=B -rd image_file=P
# the picture of release 1.1's routed database from the boxes of flow/picture_eco.tcl (1 nm units):
# release 1.0's cells in grey, the ECO's cells and the wire of the nets it routed in colour
COLOURS = {"outline": 0x000000, "macro": 0x404040, "release_1.0_cells": 0xd0d0d0,
           "hold_cells": 0x1f77b4, "cone_cells": 0xd62728, "routed_wire": 0x2ca02c}
ORDER = ["outline", "macro", "release_1.0_cells", "routed_wire", "hold_cells", "cone_cells"]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("galliwasp")
layers = {}
die = None
with open(boxes_file) as handle:
    for line in handle:
        unit, *numbers = line.split()
        box = pya.Box(*[int(number) for number in numbers])
        if unit == "die":
            die = box
            unit = "outline"
        if unit not in COLOURS:
            raise SystemExit(f"picture: unknown unit {unit}")
        if unit not in layers:
            layers[unit] = layout.layer(ORDER.index(unit), 0, unit)
        top.shapes(layers[unit]).insert(box)
if die is None or "routed_wire" not in layers:
    raise SystemExit("picture: no die or no routed wire in the boxes")

legend_layer = layout.layer(len(ORDER), 0, "legend")
for row, unit in enumerate(unit for unit in ORDER if unit in layers and unit != "outline"):
    y = die.top - 4000 - row * 4000
    top.shapes(layers[unit]).insert(pya.Box(die.right + 3000, y, die.right + 6000, y + 2500))
    top.shapes(legend_layer).insert(pya.Text(unit.replace("_", " "), die.right + 7000, y + 1250))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "galliwasp"
for unit in ORDER:
    if unit not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{ORDER.index(unit)}/0@1"
    properties.name = unit
    properties.fill_color = COLOURS[unit]
    properties.frame_color = COLOURS[unit]
    properties.dither_pattern = 1 if unit == "outline" else 0
    view.insert_layer(view.end_layers(), properties)
text_properties = pya.LayerPropertiesNode()
text_properties.source = f"{len(ORDER)}/0@1"
text_properties.frame_color = 0x000000
view.insert_layer(view.end_layers(), text_properties)
view.set_config("default-text-size", "2")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(die.left * 0.001 - 2, die.bottom * 0.001 - 2, die.right * 0.001 + 40, die.top * 0.001 + 2))
view.save_image(image_file, 1800, 1200)
