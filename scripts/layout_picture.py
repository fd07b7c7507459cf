# Layout picture from a DEF
#
# klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd png=PNG [-rd width=900] [-rd marked=PREFIX,PREFIX [-rd grow=UM]]
#   [-rd nets=FILE]
#
# A marked group may list several prefixes joined by "|". FILE names nets, one a
# line, whose wires are drawn over the cells.

import glob
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")
def_path = globals()["def"]
png_path = globals()["png"]
width = int(globals().get("width", "900"))
marked = [group.split("|") for group in globals().get("marked", "").split(",") if group]
grow = float(globals().get("grow", "0"))
nets_path = globals().get("nets", "")
wire_nets = set()
if nets_path:
    with open(nets_path) as file:
        wire_nets = {line.strip().replace("\\", "") for line in file if line.strip()}

# Read the DEF with the technology, cell and macro abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + sorted(
    glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(
    glob.glob(f"{platform}/lef/fake*.lef"))
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
if marked:
    config.instance_property_name = "name"
if wire_nets:
    config.net_property_name = "net"
options.lefdef_config = config
source = db.Layout()
source.read(def_path, options)
top = source.top_cell()
print(f"layout_picture: read {def_path}")

# Redraw each instance as a box: macros, logic cells, and taps and fill apart
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
kinds = ["die", "logic", "physical", "macro"] + [f"marked{index}" for index in range(len(marked))] + ["wires"]
layers = {name: picture.layer(number, 0) for number, name in enumerate(kinds, 1)}
canvas.shapes(layers["die"]).insert(top.bbox())
counts = {kind: 0 for kind in kinds[1:]}
for instance in top.each_inst():
    master = instance.cell.name
    if not instance.cell.is_library_cell() and master.lower().startswith("via"):
        continue
    if master.startswith("fake"):
        kind = "macro"
    elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
        kind = "physical"
    else:
        kind = "logic"
    # Mark instances whose names start with a given prefix, such as an ECO's cells.
    for index, group in enumerate(marked):
        if str(instance.property("name") or "").startswith(tuple(group)):
            kind = f"marked{index}"
            break
    counts[kind] += 1
    box = instance.bbox()
    # Draw marked cells larger, since a cell is smaller than a pixel.
    if kind.startswith("marked") and grow > 0:
        box = box.enlarged(round(grow / source.dbu))
    canvas.shapes(layers[kind]).insert(box)
print(f"layout_picture: {counts['macro']} macros, {counts['logic']} cells, {counts['physical']} taps and fill")
for index, group in enumerate(marked):
    print(f"layout_picture: {counts[f'marked{index}']} cells marked {'|'.join(group)}*")

# Draw the wires of the named nets, from every routing layer of the top cell.
if wire_nets:
    found = set()
    for layer_index in source.layer_indexes():
        for shape in top.shapes(layer_index).each():
            net = shape.property("net")
            if net is not None and str(net).replace("\\", "") in wire_nets:
                canvas.shapes(layers["wires"]).insert(shape.bbox())
                found.add(str(net).replace("\\", ""))
                counts["wires"] += 1
    print(f"layout_picture: {counts['wires']} wire shapes of {len(found)} of {len(wire_nets)} nets")

# Colour the kinds and save the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
colours = [("die", 0x000000, 1), ("physical", 0xd0d0d0, 0), ("logic", 0x2f7fbf, 0), ("macro", 0xc05020, 0)]
# A layer inserted later is drawn over the earlier ones, so the marked groups go in
# from the last to the first: the first group (such as the spares used) stays on
# top of the second (all spares), and the wires on top of both.
marked_colours = list(zip([f"marked{index}" for index in range(len(marked))], [0xf0c000, 0x20a040], [0, 0]))
colours += marked_colours[::-1]
colours.append(("wires", 0xd020c0, 0))
for name, colour, pattern in colours:
    props = lay.LayerPropertiesNode()
    props.source = f"{list(layers).index(name) + 1}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
print(f"layout_picture: wrote {png_path} ({width} x {height})")
