# radar_detector routed layout picture
# Run as: klayout -zz -rd gds=FILE -rd lyp=FILE -rd png=FILE -r flow/route_image.py
import pya

width_px = 2400

# Load the stream and the platform's layer colours
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Show the signal metals M3 to M7
# M2 carries the row rails, M8 and M9 the supply straps and the boundary layer every cell outline, so each would hide the wiring.
shown = {"30/0", "40/0", "50/0", "60/0", "70/0"}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = props.source.split("@")[0] in shown
    view.set_layer_properties(layer, props)
    layer.next()

# Save the picture of the top cell's extent
layout = view.cellview(index).layout()
box = layout.top_cell().dbbox()
view.zoom_box(box)
height_px = int(width_px * box.height() / box.width())
print(f"route image: {gds} to {png}, {width_px} x {height_px} px")
view.save_image(png, width_px, height_px)
