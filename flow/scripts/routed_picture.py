import pya

# signal layers and the macro outlines; the supply straps on M8 and M9 and
# the cell layers below M2 would hide the routing
shown = {"M2", "M3", "M4", "M5", "M6", "M7", "BOUNDARY"}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    words = node.name.split()
    node.visible = "drawing" in words and any(name in words for name in shown)
    view.set_layer_properties(layers, node)
    layers.next()
view.zoom_fit()
view.save_image(png, int(width), int(int(width) * 1.25))
