# GDS picture

# Usage: klayout -zz -r scripts/gds_picture.py -rd gds=GDS -rd png=PNG -rd size=PIXELS
# Draws every layer of a merged GDS, for the run records.

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, int(size), int(size))
print(f"GDS picture: {png}")
