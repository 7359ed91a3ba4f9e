# Layout picture of a level

# Usage: klayout -zz -rd shapes=FILE -rd png=FILE [-rd width=900] [-rd child=FILE] -r picture.py
# The shapes come from scripts/picture_shapes.tcl. At the top, child is the partition's
# shapes file, drawn inside every instance of the partition.
import re

import pya

width = int(globals().get("width", "900"))
oversampling = 3

styles = {
    "logic": ("#bdbdbd", 0),
    "sequential": ("#3f78c0", 0),
    "buffer": ("#66b032", 0),
    "hold": ("#a66bd3", 0),
    "tie": ("#e0a800", 0),
    "clock_cell": ("#d81b1b", 0),
    "clock": ("#d81b1b", 0),
    "macro": ("#fbefd5", 0),
    "macro_edge": ("#7a4a00", 1),
    "block_edge": ("#202020", 1),
    "die": ("#404040", 1),
    "label_back": ("#ffffff", 0),
    "label": ("#000000", 0),
}
kind_style = {
    "logic": "logic",
    "synth_buffer": "logic",
    "sequential": "sequential",
    "clock_gate": "clock_cell",
    "clock_tree": "clock_cell",
    "port_buffer": "buffer",
    "repair": "buffer",
    "hold": "hold",
    "tie": "tie",
    "antenna": "tie",
}
legend = [
    ("sequential", "flip-flops"),
    ("logic", "logic"),
    ("buffer", "repair and port buffers"),
    ("hold", "hold cells"),
    ("tie", "tie cells"),
    ("clock_cell", "clock tree and clock nets"),
    ("macro", "macros"),
]

layout = pya.Layout()
layout.dbu = 0.001
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(styles)}
font = pya.TextGenerator.default_generator()


def um_box(values):
    return pya.DBox(*[float(value) for value in values])


def read_shapes(path):
    shapes = {"die": None, "macros": [], "cells": [], "wires": [], "clocks": []}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[0] == "die":
                shapes["name"] = fields[1]
                shapes["die"] = um_box(fields[2:6])
            elif fields[0] == "macro":
                shapes["macros"].append((fields[1].replace("\\", ""), fields[2], fields[3], um_box(fields[4:8])))
            elif fields[0] == "cell":
                shapes["cells"].append((fields[1], um_box(fields[2:6])))
            elif fields[0] == "wire":
                shapes["wires"].append((fields[1], um_box(fields[2:6])))
            elif fields[0] == "clock":
                shapes["clocks"].append((fields[1], [float(value) for value in fields[2:6]]))
    return shapes


def macro_label(instance, master):
    # Name a kit SRAM by its port count and size, and anything else by its instance
    sram = re.match(r"RM_IHPSG13_(\dP)_(\d+x\d+)", master)
    if not sram:
        return instance
    name = instance.split(".")[0]
    name = re.sub(r"^[gu]_", "", name)
    return "%s  %s %s" % (name, sram.group(1), sram.group(2))


def add_text(cell, text, centre, height, back=True):
    region = font.text(text, layout.dbu, height)
    box = region.bbox()
    region.move(int(centre.x / layout.dbu) - box.center().x, int(centre.y / layout.dbu) - box.center().y)
    if back:
        margin = int(height * 0.25 / layout.dbu)
        cell.shapes(layers["label_back"]).insert(region.bbox().enlarged(margin, margin))
    cell.shapes(layers["label"]).insert(region)


def fill_cell(cell, shapes, scale, children, label_size, levels):
    die = shapes["die"]
    cell.shapes(layers["die"]).insert(die)

    # Draw the standard cells by kind
    for kind, box in shapes["cells"]:
        cell.shapes(layers[kind_style.get(kind, "logic")]).insert(box)

    # Draw the clock nets of the given levels at least a pixel wide
    for level, box in shapes["wires"]:
        if level not in levels:
            continue
        grow_x = max(0.0, scale - box.width()) / 2
        grow_y = max(0.0, scale - box.height()) / 2
        cell.shapes(layers["clock"]).insert(box.enlarged(grow_x, grow_y))
    for level, (x1, y1, x2, y2) in shapes["clocks"]:
        if level not in levels:
            continue
        path = pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y2)], scale)
        cell.shapes(layers["clock"]).insert(path)

    # Outline and name the macros, drawing a hardened child's own shapes inside it
    for instance, master, orient, box in shapes["macros"]:
        if master in children:
            child, child_box = children[master]
            turn = {"R0": pya.Trans.R0, "R180": pya.Trans.R180, "MX": pya.Trans.M0, "MY": pya.Trans.M90}[orient]
            placed = pya.DTrans(turn, pya.DVector())
            moved = placed * child_box
            placed = pya.DTrans(box.p1 - moved.p1) * placed
            cell.insert(pya.DCellInstArray(child.cell_index(), placed))
            cell.shapes(layers["block_edge"]).insert(box)
            add_text(cell, instance, pya.DPoint(box.center().x, box.bottom + box.height() * 0.16), scale * 16)
        else:
            cell.shapes(layers["macro"]).insert(box)
            cell.shapes(layers["macro_edge"]).insert(box)
            add_text(cell, macro_label(instance, master), box.center(), scale * label_size, back=False)


def add_legend(cell, die, scale):
    size = scale * 12
    x = die.left
    y = die.bottom - size * 2.2
    for style, text in legend:
        cell.shapes(layers[style]).insert(pya.DBox(x, y, x + size, y + size))
        if style == "macro":
            cell.shapes(layers["macro_edge"]).insert(pya.DBox(x, y, x + size, y + size))
        region = font.text(text, layout.dbu, size)
        region.move(int((x + size * 1.5) / layout.dbu) - region.bbox().left, int(y / layout.dbu) - region.bbox().bottom)
        cell.shapes(layers["label"]).insert(region)
        x += size * 2.5 + region.bbox().width() * layout.dbu + size


# Read the level and, at the top, the hardened partition
shapes = read_shapes(shapes)
scale = shapes["die"].width() / width
children = {}
if "child" in globals():
    child_shapes = read_shapes(child)
    child_cell = layout.create_cell(child_shapes["name"])
    # Draw only the trunk of the partition's tree, since its leaf nets would hide its cells
    fill_cell(child_cell, child_shapes, scale, {}, 9, ("trunk",))
    children[child_shapes["name"]] = (child_cell, child_shapes["die"])
top = layout.create_cell(shapes["name"] + "_picture")
fill_cell(top, shapes, scale, children, 15, ("trunk", "leaf"))
add_legend(top, shapes["die"], scale)

# Paint the layers in this order, each over the ones before it
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell(top.name).cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 3
view.clear_layers()
order = ["logic", "buffer", "hold", "tie", "sequential", "clock_cell", "macro", "clock", "macro_edge",
         "block_edge", "die", "label_back", "label"]
for name in order:
    color, hollow = styles[name]
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@%d" % (list(styles).index(name) + 1, index + 1)
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 1 if hollow else 0
    props.width = 2 * oversampling if name in ("macro_edge", "block_edge") else 1
    view.insert_layer(view.end_layers(), props)

box = top.dbbox().enlarged(scale * 4, scale * 4)
height = int(width * box.height() / box.width())
view.save_image_with_options(png, width, height, 1, oversampling, 0, box, False)
print("picture: %s, %d x %d px" % (png, width, height))
