import os
import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", name) for name in sorted(os.listdir(os.path.join(platform, "lef")))
         if name.endswith(".lef") and "tech" not in name]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()

# signal routing on M2 to M7; cells, rails, vias and the top grid hidden
colors = {"M2": 0x4f8fd0, "M3": 0x9fd89f, "M4": 0xe07070, "M5": 0xb08fd0, "M6": 0xffb060, "M7": 0x806040}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source_name if hasattr(node, "source_name") else node.name
    base = (name or "").split(".")[0].split(" ")[0].upper()
    if base in colors:
        node.fill_color = colors[base]
        node.frame_color = colors[base]
        node.dither_pattern = 1
        node.transparent = True
        node.visible = True
    else:
        node.visible = False
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1000, 1200)
