# Layout picture of a placed or routed level
#
# Run with: klayout -zz -r scripts/layout_picture.py -rd design=FILE -rd lefs=A.lef,B.lef -rd picture=OUT.png

import pya

# Read the placed DEF with the technology and cell abstracts
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.zoom_fit()

# Hide the upper grid layers and the pin labels, so that cells and macros show
hidden = ("Metal1", "Metal4", "Metal5", "TopMetal", "LBL", "PIN", "label")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if any(name in properties.source for name in hidden):
        properties.visible = False
    layer.next()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Keep the picture small enough to commit
view.save_image(picture, 800, 800)
print("layout_picture: wrote " + picture)
