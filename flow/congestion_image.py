import os
import sys

# klayout -r leaves the script's folder off the module path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import read_shapes, save_view

colours = {
    "c0": 0xffffff, "c1": 0xfff2a8, "c2": 0xffb040, "c3": 0xe83020, "c4": 0x700010, "macro": 0xc8c8c8,
}
layout = read_shapes(shapes, list(colours), "congestion")

styles = [{"fill": colour, "width": 1 if kind == "macro" else 0} for kind, colour in colours.items()]
save_view(layout, styles, out, int(globals().get("width", 900)), int(globals().get("height", 620)))
