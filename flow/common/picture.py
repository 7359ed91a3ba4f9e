# Layout picture of a level

# Usage: klayout -zz -rd gds=FILE -rd png=FILE [-rd width=800] [-rd depth=N] [-rd layers=8,10,...] -r picture.py
import pya

width = int(globals().get("width", "800"))
depth = int(globals().get("depth", "99"))
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier_levels = depth
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the metal and via layers only, which keeps the picture readable at this size
layout = view.cellview(0).layout()
shown = {int(number) for number in globals().get("layers", "8,10,30,50,67,126,134").split(",")}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    info = layout.get_info(props.layer_index()) if props.layer_index() >= 0 else None
    props.visible = info is not None and info.layer in shown and info.datatype in (0, 2)
    view.set_layer_properties(node, props)
    node.next()

box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
print("picture: %s, %d x %d px" % (png, width, height))
