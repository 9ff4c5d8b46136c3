# ----------------------------------------------------------------------
# stream_gds.py   Final DEF and cell layouts to one GDS
# ----------------------------------------------------------------------

import re

import pya

# ======================================================================
# Inputs, given by klayout -rd
# ======================================================================

# KLayout ends with exit 0 on sys.exit, so failures raise instead.

top_name = design_name  # noqa: F821
lef_list = lef_files.split()  # noqa: F821
gds_list = gds_files.split()  # noqa: F821
empty_allowed = re.compile(allow_empty)  # noqa: F821

# ======================================================================
# DEF with the technology's layer map
# ======================================================================

# The technology's LEF paths are relative, so the full list is given
# here, or the DEF's vias would be lost with only a warning.
technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"top cell {top_name} not found in {in_def}")  # noqa: F821

# ======================================================================
# Cell layouts in place of the LEF views
# ======================================================================

library_cells = set()
for gds in gds_list:
    library = pya.Layout()
    library.read(gds)
    library_cells.update(cell.name for cell in library.each_cell())

for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in library_cells or empty_allowed.fullmatch(cell.name):
        cell.clear()

for gds in gds_list:
    layout.read(gds)

# ======================================================================
# Checks and output
# ======================================================================

empty = []
used = set(top.called_cells())
for index in used:
    cell = layout.cell(index)
    if cell.is_empty() and not empty_allowed.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)))

black_boxes = sorted({layout.cell(index).name for index in used if layout.cell(index).is_empty()})
print("cells left without layout: " + (" ".join(black_boxes) if black_boxes else "none"))

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out_file, save)  # noqa: F821
print(f"wrote {out_file} with {len(used)} cells below {top_name}")  # noqa: F821
