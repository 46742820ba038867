# ============================================================================
# picture.py : KLayout drawing of the placed top
# ============================================================================

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split(",")
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Cell outlines, so that placed cells show as shading and the lanes as
# frames, with the M9 straps faintly across them. The top's own M7 wires
# show where they are routed.
styles = {"OUTLINE": (0x303030, 1), "M9": (0x9fc5e8, 1), "M7": (0xe69138, 1)}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    name = node.source_name or ""
    node.visible = name in styles
    if name in styles:
        colour, pattern = styles[name]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
    view.set_layer_properties(layers, node)
    layers.next()

view.save_image(image, 1800, 620)
