import re
import sys

import klayout.db as db

# Variables from the command line (klayout -rd): top, def_file, lef_file, gds_file, out_file.
results = []


def check(name, passed, detail):
    results.append(f"{'pass' if passed else 'FAIL'} {name}: {detail}")


# DIE, PINS AND NOTCH FROM THE DEF
# The notch is the DEF's placement blockage at the die's lower right corner.
die = None
pin_count = None
notch = None
with open(def_file) as text:
    section = ""
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
            die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "PINS":
            pin_count = int(words[1])
        elif words[0] == "BLOCKAGES":
            section = "blockages"
        elif section == "blockages" and words[:2] == ["-", "PLACEMENT"]:
            numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
            notch = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[:2] == ["END", "BLOCKAGES"]:
            break
if die is None or pin_count is None or notch is None:
    raise RuntimeError(f"{def_file}: no DIEAREA, PINS count or placement blockage")
if notch.right != die.right or notch.bottom != die.bottom:
    raise RuntimeError(f"{def_file}: the placement blockage {notch} is not at the die's lower right corner")

# ABSTRACT
abstract = db.Layout()
abstract.read(lef_file)
cells = [cell for cell in abstract.each_cell() if cell.name == top]
check("abstract cell", len(cells) == 1, f"{len(cells)} macro named {top}")
cell = cells[0]
dbu = abstract.dbu
layers = {abstract.get_info(index).name: index for index in abstract.layer_indexes()}


def region(name):
    if name not in layers:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(layers[name])).merged()


labels = {}
for name, index in layers.items():
    if name.endswith(".LABEL"):
        for shape in cell.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, set()).add(name.split(".")[0])
check("abstract pins", len(labels) == pin_count, f"{len(labels)} pins, {pin_count} in the DEF")
supply = {name: sorted(found) for name, found in labels.items() if name in ("VDD", "VSS")}
check("supply pins", supply == {"VDD": ["TopMetal1"], "VSS": ["TopMetal1"]}, f"{supply}")

die_box = die.to_itype(dbu)
notch_region = db.Region(notch.to_itype(dbu))
outline = db.Region(die_box) - notch_region
edges = db.Region(die_box) - db.Region(die_box.enlarged(-1, -1))
off_edge = 0
for name in layers:
    if name.endswith(".PIN") and not name.startswith("TopMetal1"):
        off_edge += (region(name).merged() - region(name).interacting(edges)).count()
check("signal pins on the die edge", off_edge == 0, f"{off_edge} pin shapes away from the edge")

for name in sorted(layers):
    if name.endswith(".OBS") or name.endswith(".PIN"):
        overlap = region(name) & notch_region
        check(f"notch free of {name}", overlap.is_empty(), f"{overlap.area() * dbu * dbu:.3f} um2 inside {notch}")
top_metal2 = [name for name in layers if name.startswith("TopMetal2")]
check("TopMetal2 free", not top_metal2, f"layers {top_metal2}")

# Windows around pins are at most one spacing wide, so 2 um of growth closes them.
for metal in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
    covered = (region(f"{metal}.OBS") + region(f"{metal}.PIN")).sized(int(2 / dbu))
    open_area = (outline - covered).area() * dbu * dbu
    beyond = (region(f"{metal}.OBS") - outline).area() * dbu * dbu
    check(f"{metal} covered", open_area == 0 and beyond == 0,
          f"{open_area:.3f} um2 of the L shape open, {beyond:.3f} um2 outside it")

# GDS
layout = db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
check("GDS top cell", tops == [top], f"{tops}")
bbox = layout.top_cells()[0].dbbox() if tops else db.DBox()
check("GDS bounding box", bbox == die, f"{bbox}, die {die}")

with open(out_file, "w") as out:
    out.write("\n".join(results) + "\n")
print("\n".join(results))
if any(line.startswith("FAIL") for line in results):
    sys.exit(1)
