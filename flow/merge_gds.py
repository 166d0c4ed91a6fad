import fnmatch
import re

import pya

lefs = lefs.split()
layouts = gds.split()

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
# LEF paths in the .lyt count from the DEF's folder, so every LEF is given here in full
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = layouts

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    raise RuntimeError("merge: the DEF gave no single top cell")

# Every placed cell must have come with a layout. The listed exceptions
# (the SRAMs) keep the pins of their LEF. Errors are raised rather than
# passed to sys.exit, which ends the script with status 0 when given a message.
macros = set()
for path in lefs:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
from_gds = set()
for path in layouts:
    library = pya.Layout()
    library.read(path)
    from_gds.update(cell.name for cell in library.each_cell())
missing = set()
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name in macros and name not in from_gds and not any(fnmatch.fnmatch(name, pattern) for pattern in allow_empty.split()):
        missing.add(name)
if missing:
    raise RuntimeError("merge: no layout for " + ", ".join(sorted(missing)))

# The reader leaves a hardened block's cell empty, taking neither its LEF
# nor its layout, so each block is read again from its own GDS over the
# empty cell. Its copies of the kit's cells are the kit's own.
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in layouts:
    library = pya.Layout()
    library.read(path)
    names = {library.cell(index).name for index in library.each_top_cell()}
    empty = {layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()}
    if names & empty:
        layout.read(path, overwrite)

# every placed macro must now hold shapes, the listed exceptions aside
empty = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in macros and cell.bbox().empty() and not any(
            fnmatch.fnmatch(cell.name, pattern) for pattern in allow_empty.split()):
        empty.add(cell.name)
if empty:
    raise RuntimeError("merge: empty layout for " + ", ".join(sorted(empty)))

# no timestamps, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"merge: {out}, {len(list(top.each_child_cell()))} cells below {top.name}")
