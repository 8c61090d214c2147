# GDS stream of the routed layout

import os
import sys

import pya

CELL_LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
]
CELL_GDS = [
    "asap7sc7p5t_28_R_220121a.gds",
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
]


def main():
    platform = os.path.abspath(platform_dir)  # noqa: F821 (set by klayout -rd)
    source = os.path.abspath(def_file)  # noqa: F821
    target = os.path.abspath(gds_file)  # noqa: F821

    # Take the layer map and reader settings from the platform's technology
    technology = pya.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # Name the LEF files by their full paths, since the technology's own paths count from its folder
    config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
        os.path.join(platform, "lef", name) for name in CELL_LEFS
    ]
    config.read_lef_with_def = False

    # Place the kit's cell layouts as instances in place of their LEF views
    # The SRAM has no layout in the kit, so it stays an empty cell of its own name.
    config.macro_layout_files = [os.path.join(platform, "gds", name) for name in CELL_GDS]
    config.macro_resolution_mode = 0

    # Read the DEF
    print(f"reading {source}", flush=True)
    layout = pya.Layout()
    layout.read(source, options)
    top = layout.top_cell()
    print(f"top cell {top.name}, {top.child_instances()} instances, {layout.cells()} cells", flush=True)

    # Check that every standard cell came with its layout
    empty = sorted(
        cell.name for cell in layout.each_cell()
        if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("fakeram_")
    )
    if empty:
        print(f"cells without layout: {' '.join(empty[:20])}", file=sys.stderr)
        sys.exit(1)

    # Write the GDS
    layout.write(target)
    print(f"wrote {target}", flush=True)


main()
