# ============================================================================
# picture_eco.py : layout picture with spare groups and changed nets
# ============================================================================
# klayout -zz -r flow/rel14/picture_eco.py -rd layout=FILE.def -rd summary=rate_cap_summary.txt
#     -rd image=FILE.png

import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macros = ["fakeram7_256x32", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64"]
net_key = 1

# LEF views, with net and instance names kept as shape properties
options = pya.LoadLayoutOptions()
config = options.lefdef_config
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("L", "R", "SL")] + \
    [os.path.join(platform, "lef", macro + ".lef") for macro in macros]
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_net_names = True
config.net_property_name = net_key
options.lefdef_config = config

# Changed nets from the change's summary
changed = set()
with open(summary) as stream:
    listing = False
    for line in stream:
        if line.startswith("nets rerouted"):
            listing = True
        elif listing and line.startswith("  "):
            changed.add(line.strip())
        elif listing:
            listing = False
if not changed:
    raise SystemExit("picture_eco: no changed nets in " + summary)

view = pya.LayoutView()
view.load_layout(layout, options, True)
cell_view = view.cellview(0)
design = cell_view.layout()
top = cell_view.cell

groups_layer = design.layer(1000, 0, "spare groups")
used_layer = design.layer(1001, 0, "spares wired")
nets_layer = design.layer(1002, 0, "changed nets")
macros_layer = design.layer(1003, 0, "macros")

# Spare groups as their cells' outlines, the wired spares filled
groups = {}
used = set()
with open(summary) as stream:
    for line in stream:
        match = re.match(r"\s+.+?\s+(spare_g\d+_\w+)\s+\S+\s+[-\d.]+\s+[-\d.]+$", line)
        if match:
            used.add(match.group(1))
# Cell sizes from the LEF views, places from the DEF's components
sizes = {}
for lef in lef_files:
    with open(lef) as stream:
        macro = None
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
scale = 1.0 / design.dbu
with open(layout) as stream:
    text = stream.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
    if master not in sizes or not (name.startswith("spare_g") or master in macros):
        continue
    width, height = sizes[master]
    left = int(round(int(x) / units * scale))
    bottom = int(round(int(y) / units * scale))
    box = pya.Box(left, bottom, left + int(round(width * scale)), bottom + int(round(height * scale)))
    if master in macros:
        top.shapes(macros_layer).insert(box)
        continue
    group = re.match(r"(spare_g\d+)_", name).group(1)
    groups[group] = groups.get(group, pya.Box()) + box
    if name in used:
        top.shapes(used_layer).insert(box.enlarged(1200, 1200))
for box in groups.values():
    top.shapes(groups_layer).insert(box.enlarged(400, 400))

# Wires of the changed nets on every layer
found = 0
for layer_index in design.layer_indexes():
    if layer_index in (groups_layer, used_layer, nets_layer, macros_layer):
        continue
    for shape in top.shapes(layer_index).each():
        if shape.property(net_key) in changed:
            top.shapes(nets_layer).insert(shape.bbox().enlarged(60, 60))
            found += 1
if not found:
    raise SystemExit("picture_eco: no wire of the changed nets found in " + layout)

# The picture holds the four drawn layers alone, without the cells
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("cps_interp")
for layer_index, number in ((macros_layer, 1003), (groups_layer, 1000), (used_layer, 1001), (nets_layer, 1002)):
    canvas.shapes(picture.layer(number, 0)).insert(top.shapes(layer_index))
canvas.shapes(picture.layer(1004, 0)).insert(top.bbox())
view = pya.LayoutView()
view.show_layout(picture, False)
view.add_missing_layers()
view.max_hier()

# The die outline, macros in grey under the groups, the wired spares and the changed wires
styles = {"1004/0": (0x000000, 1), "1003/0": (0xd0d0d0, 0), "1000/0": (0x2060c0, 0), "1001/0": (0x00a040, 0), "1002/0": (0xe00000, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    keys = [key for key in styles if key in properties.source]
    properties.visible = bool(keys)
    if keys:
        color, pattern = styles[keys[0]]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(image, 1200, 820)
print("picture_eco: %d spare groups, %d wired spares, %d changed nets, %d wire shapes" %
      (len(groups), len(used), len(changed), found))
