"""Placement picture of a DEF with the cells coloured by unit.

usage: picture_units.py CELLS.lef LAYOUT.def PICTURE.png [CONGESTION.rpt]
Synthesis names only the registers by their unit, so those are coloured; logic cells, repair buffers
and clock trees are drawn in grey, and the SRAMs in outline. With a global route's congestion report,
its overflowed gcells are drawn over the cells in black instead.
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("lanes", r"g_lane\[", "#4e79a7"),
    ("group select", r"g_group\[", "#f28e2b"),
    ("slot allocation", r"u_slot_alloc\.", "#e15759"),
    ("bank ports", r"g_bank\[\d+\]\.u_port\.", "#76b7b2"),
    ("drain", r"u_drain\.", "#59a14f"),
    ("framer", r"u_framer\.", "#edc948"),
    ("registers", r"u_regs?\.|u_reg_port\.", "#b07aa1"),
    ("timestamp", r"u_timestamp\.|u_time_sync\.", "#ff9da7"),
]

# With PICTURE_CELLS=spares the spare cells are coloured instead of the registers.
SPARES = [
    ("grid group spares", r"spare_group_", "#e15759"),
    ("timing singles", r"spare_single_", "#4e79a7"),
]
if os.environ.get("PICTURE_CELLS") == "spares":
    UNITS = SPARES


def cell_sizes(path):
    text = open(path).read()
    return {name: (float(width), float(height))
            for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)}


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    sizes = cell_sizes(sys.argv[1])
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    other = layout.layer(100, 0)
    macro = layout.layer(101, 0)
    outline = layout.layer(102, 0)
    counts = [0] * len(UNITS)
    units = 0
    inside = False
    text = open(sys.argv[2]).read()
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not die:
        sys.exit("no DIEAREA in the DEF")
    top.shapes(outline).insert(db.Box(*[int(value) for value in die.groups()]))
    for line in text.splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        if master.startswith("RM_"):
            width, height = 596.48, 118.78
            box = db.Box(int(x), int(y), int(x) + int(width * 1000), int(y) + int(height * 1000))
            top.shapes(macro).insert(box)
            continue
        if master not in sizes or master.startswith("sg13g2_fill"):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + int(width * 1000), int(y) + int(height * 1000))
        for index, (_, pattern, _) in enumerate(UNITS):
            if re.match(pattern, name):
                top.shapes(layers[index]).insert(box)
                counts[index] += 1
                units += 1
                break
        else:
            top.shapes(other).insert(box)
    if not units:
        sys.exit("no cell of any unit found")
    congested = layout.layer(103, 0)
    overflowed = 0
    if len(sys.argv) == 5:
        for box in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(sys.argv[4]).read()):
            top.shapes(congested).insert(db.Box(*[int(float(value) * 1000) for value in box]))
            overflowed += 1
        if not overflowed:
            sys.exit(f"no congested gcell in {sys.argv[4]}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout_from(layout) if hasattr(view, "load_layout_from") else None
    if index is None:
        view.show_layout(layout, False)
    def add(layer_index, colour, frame=None, fill=True):
        props = lay.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int((frame or colour)[1:], 16)
        props.dither_pattern = 0 if fill else 1
        view.insert_layer(view.end_layers(), props)
    view.clear_layers()
    add(outline, "#ffffff", "#000000", fill=False)
    add(other, "#d0d0d0")
    for index, (_, _, colour) in enumerate(UNITS):
        add(layers[index], colour)
    add(macro, "#404040", "#000000", fill=False)
    add(congested, "#000000")
    view.max_hier()
    view.zoom_fit()
    view.save_image(sys.argv[3], 1600, 560)
    for (unit, _, _), count in zip(UNITS, counts):
        print(f"{unit}: {count} cells")
    if overflowed:
        print(f"congested gcells: {overflowed}")


if __name__ == "__main__":
    main()
