#!/usr/bin/env python3
"""Renders a placed or routed DEF, or a GDS, to a small PNG with KLayout."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

source, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

view = lay.LayoutView()
if source.endswith(".def"):
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.macro_resolution_mode = 1
    lefs = [os.path.join(platform, "lef", name) for name in sorted(os.listdir(os.path.join(platform, "lef")))]
    tech = [path for path in lefs if "tech" in path]
    lefdef.lef_files = tech + [path for path in lefs if path not in tech]
    lefdef.read_lef_with_def = False
    view.load_layout(source, options, True)
else:
    view.load_layout(source, True)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
height = int(width * view.box().height() / max(view.box().width(), 1))
view.save_image(picture, width, max(height, 100))
