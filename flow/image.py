import os
import sys

# klayout -r leaves the script's folder off the module path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import read_shapes, save_view

colours = {
    "die": 0x808080, "tap": 0xd8d8d8, "cell": 0xb0b0b0, "flop": 0x3060c0, "gate": 0xe02020,
    "macro": 0xe09030, "blockage": 0xe0d000, "supply": 0x60a0e0, "pin": 0x000000,
}
layout = read_shapes(shapes, list(colours), "placed")

styles = []
for kind, colour in colours.items():
    styles.append({
        "fill": colour,
        "frame": 0x909090 if kind in ("cell", "tap") else colour,
        "dither": 1 if kind in ("die", "blockage", "supply") else 0,
        "width": 2 if kind == "blockage" else 1,
    })
save_view(layout, styles, out, int(globals().get("width", 700)), int(globals().get("height", 700)))
