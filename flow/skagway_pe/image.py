# Layout picture
# klayout -zz -rd in_file=DEF -rd tech_file=LYT -rd out_file=PNG -rd width=800 -r image.py

import os

import pya

# Read the DEF with the LEF files that the technology names, keeping instance names
# The cells are drawn from their LEF, since their FOREIGN layouts are not read here.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = "name"
layout = pya.Layout()
layout.read(in_file, options)
top = layout.top_cell()

# A DEF with signal wires is drawn routed, otherwise placed
mode = "placed"
with open(in_file) as source:
    in_nets = False
    for line in source:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets and "ROUTED" in line:
            mode = "routed"
            break

# Placed: one box per instance, coloured by kind, leaving out the supply vias, taps and fill
if mode == "placed":
    kinds = {"macro": 1, "spare": 2, "clock": 3, "flop": 4, "cell": 5}
    colours = {"macro": 0x707070, "spare": 0xff2020, "clock": 0x20c020, "flop": 0x3060ff, "cell": 0xd8c870}
    picture = pya.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    layers = {kind: picture.layer(number, 0) for kind, number in kinds.items()}
    canvas.shapes(picture.layer(9, 0)).insert(pya.Box(top.bbox()))
    for instance in top.each_inst():
        master = instance.cell.name
        name = str(instance.property("name") or "")
        if master.startswith(("FILLER", "TAPCELL", "VIA")):
            continue
        if not master.endswith(("_L", "_SL", "_R")):
            kind = "macro"
        elif name.startswith("spare_"):
            kind = "spare"
        elif name.startswith(("clkbuf", "delaybuf", "clkload")):
            kind = "clock"
        elif master.startswith(("SDF", "DFF")):
            kind = "flop"
        else:
            kind = "cell"
        canvas.shapes(layers[kind]).insert(instance.bbox())
    boxes_file = out_file + ".gds"
    picture.write(boxes_file)
    view = pya.LayoutView()
    view.load_layout(boxes_file, True)
    view.set_config("background-color", "#ffffff")
    view.add_missing_layers()
    numbers = {number: kind for kind, number in kinds.items()}
    position = view.begin_layers()
    while not position.at_end():
        properties = position.current().dup()
        kind = numbers.get(properties.source_layer, "outline")
        colour = 0xff000000 | colours.get(kind, 0x000000)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if kind != "outline" else 1
        view.set_layer_properties(position, properties)
        position.next()

# Routed: the signal layers
else:
    view = pya.LayoutView()
    view.load_layout(in_file, options, technology.name, True)
    view.add_missing_layers()
    for node in view.each_layer():
        node.visible = node.source_name in ("M2", "M3", "M4", "M5", "M6", "M7")

# Write the picture at the outline's aspect
view.max_hier()
view.zoom_fit()
box = top.dbbox()
pixels_wide = int(width)
pixels_high = int(pixels_wide * box.height() / box.width())
view.save_image(out_file, pixels_wide, pixels_high)
if mode == "placed":
    os.remove(boxes_file)
print(f"image: wrote {out_file}, {pixels_wide} x {pixels_high}")
