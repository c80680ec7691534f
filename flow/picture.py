# ============================================================================
# picture.py : layout picture of a placed or routed design
# ============================================================================
# klayout -zz -r flow/picture.py -rd layout=FILE.def|FILE.gds -rd image=FILE.png
# [-rd size=WIDTHxHEIGHT] [-rd labels=off]

import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macros = ["fakeram7_256x32", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64"]

# LEF views for a DEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("L", "R", "SL")] + \
    [os.path.join(platform, "lef", macro + ".lef") for macro in macros]
config.read_lef_with_def = False
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()

# Cells and macros over the lower metals; the upper supply mesh hides them
hidden = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "Pad")

# Pin names blacken a long edge of close pins, so a caller may hide them
labels = globals().get("labels", "on")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source.split(" ")[0].split(".")[0].split("/")[0] in hidden or \
            any(properties.source.startswith(name + ".") or properties.source.startswith(name + " ") for name in hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    elif labels == "off" and properties.source.split(" ")[0].endswith(".LABEL"):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
width, height = (int(value) for value in globals().get("size", "900x620").split("x"))
view.save_image(image, width, height)
