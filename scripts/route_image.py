# picture of a routed layout from its GDS: signal and clock wiring on M2 to M7, no power mesh above
# run as: klayout -b -r scripts/route_image.py -rd gds_file=GDS -rd image_file=PNG
import pya

# ASAP7 GDS layer numbers, datatype 0
colours = {20: "#4a7bd0", 30: "#d04a4a", 40: "#3aa55a", 50: "#c9a227", 60: "#8e44ad", 70: "#16a0a0"}

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for number, colour in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % number
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(image_file, 1200, 912)
print("route_image: %s written" % image_file)
