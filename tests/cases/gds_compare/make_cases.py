# Small GDS files for the comparison's own test

import os
import time

import pya

# Write a box twice, a second apart, and once moved by one database unit
folder = os.path.abspath(out_dir)  # noqa: F821 (set by klayout -rd)
os.makedirs(folder, exist_ok=True)
for name, shift in (("first", 0), ("second", 0), ("moved", 1)):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    top.shapes(layout.layer(19, 0)).insert(pya.Box(0, 0, 1000 + shift, 500))
    layout.write(os.path.join(folder, f"{name}.gds"))
    print(f"wrote {name}.gds", flush=True)
    time.sleep(1.1)
