# Layers that differ between two GDS files of one block
#
# Run with klayout -b -r eco/layer_changes.py -rd before=A.gds -rd after=B.gds

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_diff import changed_wiring, fail, layer_order, placement_changes, read_layout  # noqa: E402


def main():
    before = read_layout(before_file)  # noqa: F821 (set by klayout -rd)
    after = read_layout(after_file)  # noqa: F821

    # Compare the wiring drawn in the top cell, layer by layer
    print("Wiring in the top cell")
    for name, changed in changed_wiring(before, after).items():
        print(f"  layer {name}: {changed.area() / 1e6:.3f} um2 differ")

    # The same with the via cells' shapes, which also draw the metal around each cut
    print("Wiring in the top cell with its vias")
    for name, changed in changed_wiring(before, after, with_vias=True).items():
        print(f"  layer {name}: {changed.area() / 1e6:.3f} um2 differ")

    # Name the cells placed in the top cell that were not there before
    added_placements, removed_placements = placement_changes(before, after)
    added = [key for key, _ in added_placements]
    removed = [key for key, _ in removed_placements]

    # Vias are placed as cells of their own and count as wiring
    def is_via(key):
        return key[0].startswith("VIA")

    for label, keys in (("added", added), ("removed", removed)):
        vias = {}
        for key in keys:
            if is_via(key):
                vias[key[0]] = vias.get(key[0], 0) + 1
        print(f"Vias {label}: " + ", ".join(f"{count} {name}" for name, count in sorted(vias.items())))

    # Give the layers that the added cells' layouts draw on
    cells = [key for key in added if not is_via(key)]
    gone = [key for key in removed if not is_via(key)]
    print(f"Cells: {len(cells)} placements added, {len(gone)} removed")
    for label, layout, keys in (("added", after, cells), ("removed", before, gone)):
        layers = set()
        for name, _ in keys:
            cell = layout.cell(name)
            for index in layout.layer_indexes():
                if not cell.begin_shapes_rec(index).at_end():
                    info = layout.get_info(index)
                    layers.add(f"{info.layer}/{info.datatype}")
        print(f"Layers drawn by the {label} cells: " + " ".join(sorted(layers, key=layer_order)))
    masters = {}
    for name, _ in cells:
        masters[name] = masters.get(name, 0) + 1
    print("Added cells: " + ", ".join(f"{count} {name}" for name, count in sorted(masters.items())))
    masters = {}
    for name, _ in gone:
        masters[name] = masters.get(name, 0) + 1
    print("Removed cells: " + ", ".join(f"{count} {name}" for name, count in sorted(masters.items())))


before_file = globals().get("before")
after_file = globals().get("after")
if not before_file or not after_file:
    fail("give -rd before=A.gds -rd after=B.gds")
main()
