# Differences between two layouts of one block

import sys

import pya


def fail(message):
    # KLayout ends a script with exit code 0 on sys.exit with a text, so print the text and exit 1
    print(f"FAIL: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_layout(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def layer_order(name):
    return [int(part) for part in name.split("/")]


def top_wiring(layout):
    # Collect the top cell's own shapes by layer, without the cells placed in it
    wiring = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        iterator = layout.top_cell().begin_shapes_rec(index)
        iterator.max_depth = 0
        wiring[f"{info.layer}/{info.datatype}"] = pya.Region(iterator)
    return wiring


def wiring_with_vias(layout):
    # Collect the top cell's shapes and those of the via cells placed in it, by layer, without the standard cells
    top = layout.top_cell()
    vias = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA")]
    wiring = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        iterator = top.begin_shapes_rec(index)
        iterator.max_depth = 1
        iterator.unselect_all_cells()
        iterator.select_cells(vias + [top.cell_index()])
        wiring[f"{info.layer}/{info.datatype}"] = pya.Region(iterator)
    return wiring


def changed_wiring(before, after, with_vias=False):
    # Give the merged difference of the top cell's wiring for each layer that changed, in layer order
    collect = wiring_with_vias if with_vias else top_wiring
    wires_before = collect(before)
    wires_after = collect(after)
    changes = {}
    for name in sorted(set(wires_before) | set(wires_after), key=layer_order):
        changed = (wires_before.get(name, pya.Region()) ^ wires_after.get(name, pya.Region())).merged()
        if not changed.is_empty():
            changes[name] = changed
    return changes


def placement_changes(before, after):
    # List the placements in the top cell, as (cell name, transformation) and box, that one layout has beyond the other
    # Vias are placed as cells of their own, so they appear here too.
    def placements(layout):
        placed = {}
        for instance in layout.top_cell().each_inst():
            key = (instance.cell.name, str(instance.trans))
            placed.setdefault(key, []).append(instance.dbbox())
        return placed

    placed_before = placements(before)
    placed_after = placements(after)
    added = [(key, box) for key, boxes in placed_after.items() for box in boxes[len(placed_before.get(key, [])):]]
    removed = [(key, box) for key, boxes in placed_before.items() for box in boxes[len(placed_after.get(key, [])):]]
    return added, removed
