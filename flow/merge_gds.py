# Streams the routed DEF to GDS with the cells' and SRAMs' own layouts in place of their abstracts.
# Run as: klayout -b -r flow/merge_gds.py -rd def_file=D -rd gds_file=G -rd platform=P -rd sram=NAME
import os
import sys

import pya

lefs = [os.path.join(platform, "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", sram + ".lef")]
layouts = [os.path.join(platform, "gds", name) for name in ("sg13g2_stdcell.gds", sram + ".gds")]
for path in lefs + layouts + [def_file]:
    if not os.path.isfile(path):
        sys.exit(f"merge_gds: missing {path}")

# READ
# Paths are absolute, so the result does not depend on the folder that the DEF lies in.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.macro_layout_files = layouts
config.macro_resolution_mode = 2
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.produce_pins = True
config.produce_labels = True

layout = pya.Layout()
layout.read(def_file, options)

# CHECK
# Every cell that the DEF places must come from a real layout, not from a LEF abstract.
top = layout.top_cell()
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    sys.exit("merge_gds: cells without a layout: " + ", ".join(empty))

layout.write(gds_file)
print(f"merge_gds: {top.name} written to {gds_file} with {len(list(top.each_child_cell()))} cells")
