# Layout picture of a DEF with its LEFs, for the run records and the README
# klayout -zz -r scripts/layout_picture.py -rd design=FILE -rd png=FILE -rd lefs="A.lef B.lef" [-rd width=1000]
import pya

layout_options = pya.LoadLayoutOptions()
lefdef = layout_options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.produce_obstructions = False
lefdef.produce_via_geometry = False

view = pya.LayoutView()
view.load_layout(design, layout_options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Outlines of cells and macros, met4 and met5 straps, pins
palette = {"OUTLINE": 0x404040, "met4": 0x3060c0, "met5": 0xc04040}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    base = node.source.split("@")[0].split(" ")[0].split(".")[0].split("/")[0]
    if base in palette:
        node.fill_color = palette[base]
        node.frame_color = palette[base]
        node.dither_pattern = 1 if base == "OUTLINE" else 5
        node.visible = True
    else:
        node.visible = False
    layer.next()

view.zoom_fit()
size = int(width) if "width" in globals() else 1000
view.save_image(png, size, int(size * 0.8))
