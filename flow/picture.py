# Renders a DEF with its LEFs to a PNG: klayout -zz -r flow/picture.py -rd def=X.def -rd png=X.png -rd lefs="a.lef b.lef"
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE : 235/0"
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(globals()["def"], options)

# LAYERS SHOWN
# Cell outlines, pins and the upper metals; the lowest layers only blur a picture of this size.
colors = {"OUTLINE": 0x9aa5b1, "M4": 0x2e7d32, "M5": 0x1565c0, "M6": 0xc62828, "M7": 0x6a1b9a,
          "M8": 0xef6c00, "M9": 0x00838f}
for index in list(layout.layer_indexes()):
    name = layout.get_info(index).name
    if name.split(".")[0] not in colors or name.endswith("LABEL"):
        layout.delete_layer(index)

# MARKED CELLS
# An optional file of boxes in microns (one "x0 y0 x1 y1" a line) is drawn solid on a layer of its own.
marks_path = globals().get("marks", "")
if marks_path:
    top = layout.top_cell()
    marks_layer = layout.layer(pya.LayerInfo(300, 0, "MARK"))
    colors["MARK"] = 0xff0000
    with open(marks_path) as marks_file:
        for line in marks_file:
            x0, y0, x1, y1 = (float(value) for value in line.split())
            top.shapes(marks_layer).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# The cells come from LEF alone, so KLayout holds each as a ghost cell and draws a marker at every
# instance. In the top's channels the 670,000 filler cells' markers ran together into black bars that
# stood past the die's edges (run r16); the cells' outlines still show them.
view.set_config("ghost-cells-visible", "false")
view.max_hier()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    color = colors[info.name.split(".")[0]]
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = {"OUTLINE": 2, "MARK": 0}.get(info.name, 5)
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
size = int(globals().get("size", 900))
view.save_image(png, size, size)
print("wrote", png)
