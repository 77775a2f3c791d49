# ---------------------------------------------------------------------------
# picture_routed.py  layout picture of the routed chip
# ---------------------------------------------------------------------------
#
# klayout -zz -rd def_file=FINAL.def -rd lefs="TECH.lef ..." -rd image=OUT.png -r flow/picture_routed.py

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()  # noqa: F821 (set by -rd)
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)  # noqa: F821
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Macro and pad outlines, then the signal routing on Metal2 to Metal5 in
# the colours of the usual layer map. Cell outlines would hide the wires.
outlines = top.shapes(layout.layer(pya.LayerInfo(1001, 0, "blocks")))
for instance in top.each_inst():
    if instance.cell.name.startswith(("RM_", "sg13g2_IOPad", "sg13g2_Corner", "bondpad")):
        outlines.insert(instance.bbox())

view.add_missing_layers()
view.max_hier()
for key, value in (("text-visible", "false"), ("ghost-cells-visible", "false"),
                   ("grid-visible", "false"), ("background-color", "#ffffff")):
    view.set_config(key, value)

colours = {"blocks": 0x909090, "Metal2 ": 0x2060d0, "Metal3 ": 0x20a040,
           "Metal4 ": 0xd08020, "Metal5 ": 0xb03090}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    colour = next((c for name, c in colours.items() if properties.source.startswith(name)), None)
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if properties.source.startswith("blocks") else 5
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image, 800, 734)  # noqa: F821
