import re
import sys

import klayout.db as db
import klayout.lay as lay

platform, def_file, png = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 800
congestion = sys.argv[5] if len(sys.argv) > 5 else ""

# LAYOUT
# The DEF is read against the cell and macro LEFs, so that routing shows by
# layer without the metal fill and the supply mesh of the GDS.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    + [f"{platform}/lef/{macro}.lef" for macro in ("fakeram7_256x256", "fakeram_256x128", "fakeram_256x64")]
)
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_via_geometry = False
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
layout = view.active_cellview().layout()

# SIGNAL LAYERS
colors = {"M2": 0x3060FF, "M3": 0x20A020, "M4": 0xFF8000, "M5": 0xC03030, "M6": 0x9040C0, "M7": 0x00A0A0}
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
    node.visible = name in colors
    if node.visible:
        node.fill_color = colors[name]
        node.frame_color = colors[name]
        node.dither_pattern = 5
        node.width = 0
    iterator.next()

# CONGESTION
# The gcell edges of a global-route congestion report are drawn in red over
# the layout.
if congestion:
    hot = layout.layer(db.LayerInfo(1000, 0, "CONGESTION"))
    marks = 0
    with open(congestion) as report:
        for line in report:
            found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if found:
                corners = [float(number) for number in found.groups()]
                layout.top_cell().shapes(hot).insert(db.DBox(*corners).enlarged(1.0))
                marks += 1
    node = lay.LayerPropertiesNode()
    node.source = "1000/0"
    node.fill_color = 0xFF0000
    node.frame_color = 0xFF0000
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    print(f"congestion marks: {marks}")

box = layout.top_cell().dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image_with_options(png, width, height, 0, 0, 0, box, False)
print(f"layout picture: {png}, {width} x {height}")
