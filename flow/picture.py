# Picture of a level from its stream: cell outlines, M1 and the M7 straps, without text (KLayout)
import os

import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("text-visible", "false")
view.load_layout(os.environ["PICTURE_GDS"])
view.load_layer_props(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyp"))

# Outlines (235/0) show the memories, which have no layout of their own; M1 shows where the cells are.
shown = {"235/0", "19/0", "70/0"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = f"{properties.source_layer}/{properties.source_datatype}" in shown
    layer.next()

view.max_hier()
view.zoom_fit()
width = int(os.environ["PICTURE_WIDTH"])
box = view.active_cellview().cell.dbbox()
view.save_image(os.environ["PICTURE"], width, int(width * box.height() / box.width()))
