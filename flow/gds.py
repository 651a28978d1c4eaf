#------------------------------------------------------------------------------
# gds.py : routed block merged with the cell layouts into one GDS
#------------------------------------------------------------------------------
# Run by KLayout in batch mode; the make rule passes the files with -rd.

import re
import sys

import pya


def words(name):
    return [word for word in globals()[name].split() if word]


def stop(message):
    print(f"gds: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


#------------------------------------------------------------------------------
# Routed block from DEF
#------------------------------------------------------------------------------
# The technology's own LEF list counts from the DEF's folder, so the LEF files
# are named here in full, technology first.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = words("lefs")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != top_name:
    stop(f"the DEF's top cell is {top.name}, not {top_name}")

#------------------------------------------------------------------------------
# Cell layouts
#------------------------------------------------------------------------------
# Every cell but the top and the vias that the DEF reader made takes its
# layout from the GDS files. Cells that match the empty pattern (the memories,
# which have LEF and Liberty views only) stay empty and are black boxes to the
# checks.
library = pya.Layout()
for path in words("cell_gds"):
    library.read(path)
drawn = {cell.name: cell for cell in library.each_cell()}

empty = re.compile(allow_empty)
missing = []
kept_empty = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    cell.clear()
    if cell.name in drawn:
        cell.copy_tree(drawn[cell.name])
    elif empty.fullmatch(cell.name):
        kept_empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    stop(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

#------------------------------------------------------------------------------
# Block pins
#------------------------------------------------------------------------------
# The DEF gives each block pin on the pin datatype only. A copy on the drawing
# datatype joins it to the wire that reaches it, as the decks read metal there.
pin_datatype = 251
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    shapes = top.shapes(index)
    if shapes.is_empty():
        continue
    drawing = layout.layer(info.layer, 0)
    top.shapes(drawing).insert(pya.Region(shapes))
    copied += shapes.size()

layout.write(out)
print(f"gds: {out}, {len(drawn)} cell layouts read, empty: {' '.join(sorted(set(kept_empty)))}, "
      f"{copied} pin shapes copied to drawing")
