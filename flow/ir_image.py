import csv
import os
import sys

import pya

# klayout -r leaves the script's folder off the module path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import new_layout, save_view

# worst drop in each tile of the sign-off run's voltage file, against the top's 2% budget
tile = float(globals().get("tile", 4.0))
nominal = float(globals().get("nominal", 0.63))
ground = globals().get("ground", "0") == "1"
drops = {}
with open(voltages) as file:
    for row in csv.DictReader(file):
        voltage = float(row["Voltage"])
        drop = voltage if ground else nominal - voltage
        key = (int(float(row["X location"]) // tile), int(float(row["Y location"]) // tile))
        drops[key] = max(drops.get(key, 0.0), drop)

bounds = [0.25, 0.5, 0.75, 1.0]
colours = [0x2040c0, 0x40b0e0, 0x60d060, 0xf0d020, 0xe02020]
layout, top, layers = new_layout("ir", len(colours))
budget = 0.02 * nominal
counts = [0] * len(colours)
for (i, j), drop in drops.items():
    level = sum(drop > bound * budget for bound in bounds)
    counts[level] += 1
    top.shapes(layers[level]).insert(pya.DBox(i * tile, j * tile, (i + 1) * tile, (j + 1) * tile))
worst = max(drops.values())
print(f"ir map: {len(drops)} tiles of {tile} um, worst {1000 * worst:.2f} mV ({100 * worst / nominal:.2f}%), "
      f"tiles by quarter of the budget {counts}")

save_view(layout, [{"fill": colour} for colour in colours], out,
          int(globals().get("width", 960)), int(globals().get("height", 520)))
