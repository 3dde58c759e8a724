# Layout picture from a DEF
#
# klayout -zz -rd def_file=X.def -rd lefs="A.lef B.lef" -rd out=X.png [-rd layers="Metal5 TopMetal1"] -r scripts/layout_image.py

import pya

colours = {
    "OUTLINE": 0x909090,
    "PLACEMENT_BLK": 0xffd0d0,
    "Metal1": 0x3050c0,
    "Metal2": 0xc03030,
    "Metal3": 0x30a030,
    "Metal4": 0xc09000,
    "Metal5": 0x00a0c0,
    "TopMetal1": 0xa030a0,
}
wanted = globals().get("layers", "OUTLINE PLACEMENT_BLK Metal4 Metal5 TopMetal1").split()
size = int(globals().get("width", "1200"))

# Read the DEF with its LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
print(f"layout_image: reading {def_file}")
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-text-transform", "false")

# Show the wanted layers only
nodes = view.begin_layers()
while not nodes.at_end():
    node = nodes.current()
    name = node.source_name
    node.visible = name in wanted
    if name in colours:
        node.fill_color = colours[name]
        node.frame_color = colours[name]
        node.dither_pattern = 1 if name in ("OUTLINE", "PLACEMENT_BLK") else 0
    nodes.next()

# Save
box = view.cellview(0).cell.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
height = int(size * box.height() / box.width())
view.save_image(out, size, height)
print(f"layout_image: wrote {out} ({size} x {height})")
