# GDS merge

# Run as: klayout -zz -r flow/gds_merge.py -rd def_file=DEF -rd tech=LYT -rd lefs="LEF ..."
#     -rd gds="GDS ..." -rd allow_empty=REGEX -rd out=GDS
import re
import sys

import pya


def stop(message):
    print(f"gds_merge: FAIL: {message}")
    sys.exit(1)


# Take the layer map and the DEF reader's settings from the platform's technology, with this
# design's views in place of its list of LEF files. Every cell is taken from the GDS files.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
reader = options.lefdef_config
reader.lef_files = lefs.split()
reader.read_lef_with_def = False
reader.macro_resolution_mode = 2
reader.macro_layout_files = gds.split()
options.lefdef_config = reader

print(f"gds_merge: reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    stop(f"the DEF gives {len(tops)} top cells")
top = tops[0]

# Stop on a cell without a layout, unless it is a macro that the kit ships without one
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_ghost_cell() or layout.cell(index).is_empty()})
missing = [name for name in empty if not re.fullmatch(allow_empty, name)]
if missing:
    stop(f"{len(missing)} cells have no layout: {' '.join(missing[:10])}")
for name in empty:
    layout.cell(name).ghost_cell = False
print(f"gds_merge: {len(empty)} cells left empty: {' '.join(empty)}")

# Write the top cell and what it places, and nothing else of the libraries
saved = pya.SaveLayoutOptions()
saved.format = "GDS2"
# Leave the time stamps out, so that the same database always gives the same bytes
saved.gds2_write_timestamps = False
saved.clear_cells()
saved.add_cell(top.cell_index())
layout.write(out, saved)
print(f"gds_merge: wrote {out}, top cell {top.name}, {layout.dbu} um units")
