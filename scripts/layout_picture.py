# Layout picture
# Renders a DEF (with the technology and cell LEFs) or a GDS to a PNG with KLayout's layout view.
# Usage: klayout -zz -r scripts/layout_picture.py -rd input=FILE -rd output=PNG [-rd lefs="A.lef B.lef"] [-rd width=1200]

import pya

source = input
picture = output
size = int(globals().get("width", "1200"))
lef_files = globals().get("lefs", "").split()

# Read the layout
options = pya.LoadLayoutOptions()
if lef_files:
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = True
view = pya.LayoutView()
view.load_layout(source, options, True)
view.max_hier()

# Draw every layer with its default colour
view.add_missing_layers()
view.zoom_fit()
print(f"layout_picture: writing {picture}")
view.save_image(picture, size, int(size * 0.7))
