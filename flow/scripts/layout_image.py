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

view = pya.LayoutView()
index = view.load_layout(layout, options, True)
cellview = view.cellview(index)
design = cellview.layout()
top = cellview.cell

# Units by the first part of the instance name
units = [
    ("u_rx_lanes", 0x4a7fd0), ("u_rx_link", 0x8a5cc8), ("u_ingress", 0x4caf50),
    ("u_tx_link", 0xf09a30), ("u_tx_lanes", 0xd04a4a), ("u_ring_node", 0x30b0b0),
    ("u_tracker", 0x8a5cc8), ("u_data_buffer", 0x4caf50), ("u_mesh_if", 0xf09a30),
]
other = 0xb0b0b0
layers = {}
for name, colour in units + [("other", other), ("macro", 0x505050)]:
    layers[name] = design.layer(pya.LayerInfo(name))

for instance in top.each_inst():
    box = instance.bbox()
    cell = design.cell(instance.cell_index)
    if cell.name.startswith("VIA"):
        continue
    if cell.bbox().width() > 20000 or cell.bbox().height() > 20000:
        top.shapes(layers["macro"]).insert(box)
        continue
    name = instance.property("name") or ""
    key = next((unit for unit, _ in units if name.startswith(unit)), "other")
    top.shapes(layers[key]).insert(box)

view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()

colours = dict(units + [("other", other), ("macro", 0x505050), ("M5.PIN", 0x1f1f1f), ("M7.PIN", 0x1f1f1f),
                         ("M4.PIN", 0x1f1f1f), ("M3.PIN", 0x1f1f1f)])
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    name = properties.source_name or ""
    properties.visible = name in colours
    if properties.visible:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
    view.set_layer_properties(entry, properties)
    entry.next()

view.save_image(image, 900, 900)
