# Placed-layout picture for the run records, from a DEF and the LEFs
#
#   klayout -zz -r flow/scripts/layout_image.py -rd layout=build/ccm_port/3_place.def -rd image=runs/ccm_port.png
#
# Cells are drawn as boxes coloured by the unit that they belong to, macros
# in dark grey, supply pins and signal pins over them.

import glob
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name) for name in ("fakeram7_64x256.lef", "fakeram_256x64.lef")]
lefs += [path for path in globals().get("blocks", "").split(",") if path]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = "name"

design = pya.Layout()
design.read(layout, options)
top = design.top_cell()

# Units by the first part of the instance name
units = [
    ("u_rx_lanes", 0x4a7fd0), ("u_rx_link", 0x8a5cc8), ("u_ingress", 0x4caf50),
    ("u_tx_link", 0xf09a30), ("u_tx_lanes", 0xd04a4a), ("u_ring_node", 0x30b0b0),
    ("u_tracker", 0x8a5cc8), ("u_data_buffer", 0x4caf50), ("u_mesh_if", 0xf09a30),
    ("other", 0xb0b0b0), ("macro", 0x505050), ("pins", 0x1f1f1f),
]
picture = pya.Layout()
picture.dbu = design.dbu
sheet = picture.create_cell("placed")
layers = {name: picture.layer(pya.LayerInfo(index + 1, 0, name)) for index, (name, _) in enumerate(units)}

# Cell sizes from the LEFs, places from the DEF's components
sizes = {}
for path in lefs:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
scale = 1.0 / design.dbu
with open(layout) as def_file:
    text = def_file.read()
units_per_um = float(text.split("UNITS DISTANCE MICRONS")[1].split()[0])
components = text.split("\nCOMPONENTS")[1].split("END COMPONENTS")[0]
for record in components.split(";"):
    words = record.split()
    if len(words) < 2 or words[0] != "-" or "(" not in words:
        continue
    name, master = words[1], words[2]
    at = words.index("(")
    x, y = float(words[at + 1]) / units_per_um, float(words[at + 2]) / units_per_um
    width, height = sizes.get(master, (0.0, 0.0))
    if words[at + 4] in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith(("fakeram", "ccm_port")):
        key = "macro"
    else:
        key = next((unit for unit, _ in units if name.startswith(unit)), "other")
    sheet.shapes(layers[key]).insert(pya.Box(x * scale, y * scale, (x + width) * scale, (y + height) * scale))

for info in design.layer_infos():
    if info.name.endswith(".PIN"):
        sheet.shapes(layers["pins"]).insert(pya.Region(top.begin_shapes_rec(design.layer(info))))

view = pya.LayoutView()
view.show_layout(picture, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
colours = dict(units)
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    colour = colours.get(properties.source_name, 0)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.set_layer_properties(entry, properties)
    entry.next()

view.save_image(image, 900, 900)
