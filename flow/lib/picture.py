import pya

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(layer_props)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# cell insides only crowd the picture of a routed block, so the view stops at the cell frames
view.max_hier_levels = 1
view.zoom_fit()
width = int(pixels)
box = view.box()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
