#!/usr/bin/env python3
"""Placed compact layouts for the floorplan check"""

import argparse
import os

DBU = 1000
DIE = (212112, 132570)
CORE = (2160, 2160, 209952, 130410)
SITE = 54
ROW_HEIGHT = 270
MACRO = (16720, 84000)
HALO = (1080, 2160)
UTILIZATION = 0.69
TAP = ("TAPCELL_ASAP7_75t_R", 108)
FILL = [("BUFx24_ASAP7_75t_R", 1620), ("BUFx24_ASAP7_75t_L", 1620), ("BUFx24_ASAP7_75t_R", 1620),
        ("BUFx24_ASAP7_75t_SL", 1620)]
FLOP = ("SDFHx1_ASAP7_75t_R", 1350)
SPARES = [("nand", "NAND2x1_ASAP7_75t_R", 324), ("nor", "NOR2x1_ASAP7_75t_R", 324),
          ("inv", "INVx1_ASAP7_75t_R", 162), ("tie", "TIELOx1_ASAP7_75t_R", 216)]

# Macro row, west to east
# The table stands at the west end with its pins facing bank 0, and bank 5 faces the back of bank 4 across a
# channel of 16.5 um. That channel is left without cells and is wider than the 14 um limit, so the good layout
# passes only when the check leaves the pin channels out.
MACROS = [("u_tapgen.u_table.u_ram", 8208, "FN"), ("u_symbuf.g_bank\\[0\\].u_sram.u_ram", 37152, "N"),
          ("u_symbuf.g_bank\\[1\\].u_sram.u_ram", 66960, "FN"), ("u_symbuf.g_bank\\[2\\].u_sram.u_ram", 95904, "N"),
          ("u_symbuf.g_bank\\[3\\].u_sram.u_ram", 125712, "FN"), ("u_symbuf.g_bank\\[4\\].u_sram.u_ram", 154656, "N"),
          ("u_symbuf.g_bank\\[5\\].u_sram.u_ram", 187920, "N")]
CHANNELS = [(24928, 37152), (83680, 95904), (142432, 154656), (171376, 187920)]

# Hole of the bad layout, 20 um wide, with taps and four spare groups left in it
# The groups are packed at the centre of the hole, so that they would split it into squares of about 10 um if
# the check counted them as logic.
HOLE = (100000, 100000, 120000, 120000)
SPARE_ROWS = range(398, 402)


def on_site(x, left=CORE[0]):
    return left + -(-(x - left) // SITE) * SITE


def row_pieces(y):
    """Row spans between the macros with their halos, on the site grid."""
    blocked = []
    for _, x, _ in MACROS:
        if y < CORE[1] + MACRO[1] + HALO[1] and y + ROW_HEIGHT > CORE[1] - HALO[1]:
            blocked.append((x - HALO[0], x + MACRO[0] + HALO[0]))
    pieces = []
    start = CORE[0]
    for left, right in sorted(blocked) + [(CORE[2], CORE[2])]:
        sites = (left - start) // SITE
        if sites > 0:
            pieces.append((start, start + sites * SITE))
        start = on_site(right)
    return pieces


def in_channel(x0, x1, y):
    below_halo = y < CORE[1] + MACRO[1] + HALO[1]
    return below_halo and any(x0 < right and x1 > left for left, right in CHANNELS)


def in_hole(x0, x1, y):
    return x0 < HOLE[2] and x1 > HOLE[0] and y < HOLE[3] and y + ROW_HEIGHT > HOLE[1]


def write_layout(path, hole):
    rows = (CORE[3] - CORE[1]) // ROW_HEIGHT
    components = []
    row_lines = []
    macro_area = len(MACROS) * MACRO[0] * MACRO[1]

    # Place the scan flip-flops and a spare group as fixed items
    fixed = {}
    for index in range(8):
        fixed.setdefault(400, []).append((f"u_core.hold_reg_{index}", FLOP[0], on_site(40000 + index * 3024),
                                          FLOP[1]))
    for group, row in enumerate(SPARE_ROWS):
        x = on_site(109500)
        for kind, master, width in SPARES:
            fixed.setdefault(row, []).append((f"spare_{group:03d}_{kind}", master, x, width))
            x += width

    # Cut the rows and put taps at the ends of each span and every 25 um
    spans = []
    for row in range(rows):
        y = CORE[1] + row * ROW_HEIGHT
        orient = "N" if row % 2 == 0 else "FS"
        for number, (left, right) in enumerate(row_pieces(y)):
            row_lines.append(f"ROW ROW_{row}_{number} asap7sc7p5t {left} {y} {orient} DO {(right - left) // SITE} "
                             f"BY 1 STEP {SITE} 0 ;")
            tap_step = 25000 // SITE * SITE
            taps = sorted({left, right - TAP[1]} | set(range(left + tap_step, right - TAP[1], tap_step)))
            items = [(f"TAP_{row}_{x}", TAP[0], x, TAP[1]) for x in taps]
            items += [item for item in fixed.get(row, []) if left <= item[2] < right]
            spans.append((y, orient, left, right, sorted(items, key=lambda item: item[2])))

    # Share the logic area out over the free row length
    free = 0
    used = macro_area
    for y, _, left, right, items in spans:
        used += sum(width * ROW_HEIGHT for _, _, _, width in items)
        if in_channel(left, right, y):
            continue
        free += right - left - sum(width for _, _, _, width in items)
        if hole and in_hole(left, right, y):
            free -= min(right, HOLE[2]) - max(left, HOLE[0])
    core_area = (CORE[2] - CORE[0]) * (CORE[3] - CORE[1])
    density = (UTILIZATION * core_area - used) / (free * ROW_HEIGHT)
    print(f"{os.path.basename(path)}: logic fills {100 * density:.1f}% of {free / DBU:.0f} um of free rows")

    # Fill each span between its fixed items
    count = 0
    carry = 0.0
    for y, orient, left, right, items in spans:
        for name, master, x, _ in items:
            components.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
        if in_channel(left, right, y):
            continue
        x = left
        for _, _, stop, width in items + [(None, None, right, 0)]:
            while x + FILL[count % len(FILL)][1] <= stop:
                master, size = FILL[count % len(FILL)]
                if hole and in_hole(x, x + size, y):
                    x = on_site(HOLE[2], left)
                    continue
                components.append(f"    - fill_{count} {master} + PLACED ( {x} {y} ) {orient} ;")
                count += 1
                step = size / density + carry
                advance = max(size, int(step // SITE) * SITE)
                carry = step - advance
                x += advance
            x = max(x, stop + width)
    for name, x, orient in MACROS:
        components.append(f"    - {name} fakeram_256x128 + FIXED ( {x} {CORE[1]} ) {orient} ;")

    # Collect the pins and the scan nets
    pins = []
    for bit in range(4):
        pins.append((f"s_axis_tdata[{bit}]", "INPUT", "M4", 0, 20000 + bit * 2000))
        pins.append((f"m_axis_tdata[{bit}]", "OUTPUT", "M4", DIE[0], 20000 + bit * 2000))
    north = ["clk", "hclk", "rst_n"] + [f"scan_in[{i}]" for i in range(8)] + [f"scan_out[{i}]" for i in range(8)]
    for index, name in enumerate(north):
        pins.append((name, "OUTPUT" if name.startswith("scan_out") else "INPUT", "M5", 40000 + index * 2016, DIE[1]))
    nets = ["    - clk ( PIN clk ) " + " ".join(f"( u_core.hold_reg_{i} CLK )" for i in range(7)) + " ;",
            "    - hclk ( PIN hclk ) ( u_core.hold_reg_7 CLK ) ;"]
    for index in range(8):
        nets.append(f"    - scan_in[{index}] ( PIN scan_in[{index}] ) ( u_core.hold_reg_{index} SI ) ;")
        nets.append(f"    - scan_out[{index}] ( u_core.hold_reg_{index} QN ) ( PIN scan_out[{index}] ) ;")

    # Write the DEF
    with open(path, "w") as out:
        out.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN sawatch_pnc ;\n')
        out.write(f"UNITS DISTANCE MICRONS {DBU} ;\nDIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;\n")
        out.write("\n".join(row_lines) + "\n")
        out.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
        out.write(f"PINS {len(pins)} ;\n")
        for name, direction, layer, x, y in pins:
            out.write(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                      f"      + PORT + LAYER {layer} ( -12 -12 ) ( 12 12 ) + PLACED ( {x} {y} ) N ;\n")
        out.write("END PINS\n")
        out.write(f"BLOCKAGES {len(CHANNELS)} ;\n")
        for left, right in CHANNELS:
            out.write(f"    - PLACEMENT + SOFT RECT ( {left} {CORE[1]} ) ( {right} {CORE[1] + MACRO[1]} ) ;\n")
        out.write("END BLOCKAGES\n")
        out.write(f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\nEND DESIGN\n")
    print(f"{os.path.basename(path)}: {len(components)} components in {len(row_lines)} rows")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for good.def and empty.def")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    write_layout(os.path.join(options.out, "good.def"), hole=False)
    write_layout(os.path.join(options.out, "empty.def"), hole=True)


if __name__ == "__main__":
    main()
