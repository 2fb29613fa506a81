# Layout picture
# klayout -zz -rd in_file=DEF -rd tech_file=LYT -rd out_file=PNG -rd width=800 -r image.py

import os

import pya

# Read the DEF with the LEF files that the technology names, keeping instance names
# The cells are drawn from their LEF, since their FOREIGN layouts are not read here. Supply straps are left
# out, since on the top the M8 and M9 straps cover the whole picture.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = "name"
options.lefdef_config.produce_special_routing = False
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

# Short name of a macro instance, such as bank0, pat, command_high or way0
def macro_label(name):
    parts = name.replace("\\", "").removesuffix(".u_macro").split(".")
    label = parts[-1]
    if len(parts) > 1 and (label == "u_sram" or (label.startswith("g_") and "[" not in label)):
        label = parts[-2]
    label = label.removeprefix("u_").removeprefix("g_").replace("_sram", "")
    return label.replace("[", "").replace("]", "")


# One box per instance, coloured by kind, leaving out the supply vias, taps and fill
# Placed: every cell. Routed: the macros over the signal wires, which stand for the cells.
kinds = {"macro": 1, "spare": 2, "clock": 3, "flop": 4, "cell": 5, "lower": 11, "middle": 12, "upper": 13}
colours = {"macro": 0x707070, "spare": 0xff2020, "clock": 0x20c020, "flop": 0x3060ff, "cell": 0xd8c870,
           "lower": 0xe0d090, "middle": 0x90b0e0, "upper": 0xc090c0}
wire_layers = {"lower": ("M2", "M3"), "middle": ("M4", "M5"), "upper": ("M6", "M7")}
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
layers = {kind: picture.layer(number, 0) for kind, number in kinds.items()}
canvas.shapes(picture.layer(9, 0)).insert(pya.Box(top.bbox()))
macros = pya.Region()
labels = []
for instance in top.each_inst():
    master = instance.cell.name
    name = str(instance.property("name") or "")
    if master.startswith(("FILLER", "TAPCELL", "VIA")):
        continue
    if not master.endswith(("_L", "_SL", "_R")):
        kind = "macro"
        macros.insert(instance.bbox())
        labels.append((macro_label(name), instance.bbox()))
    elif mode == "routed":
        continue
    elif name.startswith("spare_"):
        kind = "spare"
    elif name.startswith(("clkbuf", "delaybuf", "clkload")):
        kind = "clock"
    elif master.startswith(("SDF", "DFF")):
        kind = "flop"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(instance.bbox())

# Routed: the top's own signal wires outside the macros, in three pairs of layers
if mode == "routed":
    for kind, names in wire_layers.items():
        wires = pya.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.name in names:
                wires.insert(top.shapes(index))
        canvas.shapes(layers[kind]).insert(wires - macros)
    print(f"image: {len(labels)} macros over the signal wires of M2 to M7")

# Name each macro in its box
text_size = top.dbbox().width() / 45
for label, box in labels:
    # Shorten a name that is wider than its macro to the initials of its words, such as ch for command_high
    if len(label) * text_size * 0.7 > box.width() * layout.dbu:
        label = "".join(word[0] for word in label.split("_"))
    text = pya.Text(label, pya.Trans(box.center()))
    text.halign = pya.Text.HAlignCenter
    text.valign = pya.Text.VAlignCenter
    canvas.shapes(picture.layer(10, 0)).insert(text)

boxes_file = out_file + ".gds"
picture.write(boxes_file)
view = pya.LayoutView()
view.load_layout(boxes_file, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("default-text-size", f"{text_size:.2f}")
view.set_config("text-font", "0")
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

# Write the picture at the outline's aspect
view.max_hier()
view.zoom_fit()
box = top.dbbox()
pixels_wide = int(width)
pixels_high = int(pixels_wide * box.height() / box.width())
view.save_image(out_file, pixels_wide, pixels_high)
os.remove(boxes_file)
print(f"image: wrote {out_file}, {pixels_wide} x {pixels_high}")
