# Layers that differ between two GDS files of one block
#
# Run with klayout -b -r eco/layer_changes.py -rd before=A.gds -rd after=B.gds

import sys

import pya


def layer_name(layout, index):
    info = layout.get_info(index)
    return f"{info.layer}/{info.datatype}"


def shapes_by_layer(layout, cell, depth):
    # Count the shapes of each layer, the cell's own only (depth 0) or with everything below it
    counts = {}
    for index in layout.layer_indexes():
        iterator = cell.begin_shapes_rec(index)
        if depth == 0:
            iterator.max_depth = 0
        region = pya.Region(iterator)
        counts[layer_name(layout, index)] = region
    return counts


def main():
    before = pya.Layout()
    before.read(before_file)  # noqa: F821 (set by klayout -rd)
    after = pya.Layout()
    after.read(after_file)  # noqa: F821

    # Compare the wiring drawn in the top cell, layer by layer
    top_before = before.top_cell()
    top_after = after.top_cell()
    wires_before = shapes_by_layer(before, top_before, 0)
    wires_after = shapes_by_layer(after, top_after, 0)
    print("Wiring in the top cell")
    for name in sorted(set(wires_before) | set(wires_after), key=lambda n: [int(p) for p in n.split("/")]):
        old = wires_before.get(name, pya.Region())
        new = wires_after.get(name, pya.Region())
        changed = (old ^ new).merged()
        if not changed.is_empty():
            print(f"  layer {name}: {changed.area() / 1e6:.3f} um2 differ")

    # Name the cells placed in the top cell that were not there before
    def instances(layout, cell):
        placed = {}
        for instance in cell.each_inst():
            key = (instance.cell.name, str(instance.trans))
            placed[key] = placed.get(key, 0) + 1
        return placed

    placed_before = instances(before, top_before)
    placed_after = instances(after, top_after)
    added = [key for key in placed_after if placed_after[key] > placed_before.get(key, 0)]
    removed = [key for key in placed_before if placed_before[key] > placed_after.get(key, 0)]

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
                    layers.add(layer_name(layout, index))
        print(f"Layers drawn by the {label} cells: "
              + " ".join(sorted(layers, key=lambda n: [int(p) for p in n.split("/")])))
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
    # KLayout ends a script with exit code 0 on sys.exit with a text, so print the text and exit 1
    print("give -rd before=A.gds -rd after=B.gds", file=sys.stderr)
    sys.exit(1)
main()
