# PNG of a GDS: klayout -zz -rd gds=FILE -rd png=FILE -rd width=N -r scripts/gds_picture.py
import os
import klayout.db as db
import klayout.lay as lay

layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
width = int(width) if "width" in globals() else 1600

view = lay.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
index = view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

# Frame the top cell with a small margin, at its own aspect ratio
outline = view.cellview(index).layout().top_cell().dbbox()
margin = 0.01 * outline.width()
frame = outline.enlarged(margin, margin)
height = max(1, int(width * frame.height() / frame.width()))
view.zoom_box(frame)
view.save_image(png, width, height)
