# GDS stream from a routed DEF
# Run by klayout -zz -r with design, def_file, tech_file, lef_files,
# gds_files, allow_empty and out_file given by -rd.

import os
import re
import sys

import pya

# Read the DEF with the platform's layer map
# The LEF paths are made absolute here, since the reader counts a relative
# one from the DEF's folder: a block's LEF given as build/... was then not
# found, and its mirrored copies were placed from a dummy macro without a
# size (one macro height off), with only a warning.
lefs = [os.path.abspath(name) for name in lef_files.split(",")]
missing = [name for name in lefs if not os.path.isfile(name)]
if missing:
    print(f"stream: ERROR LEF files not found: {' '.join(missing)}")
    sys.exit(1)
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"stream: reading {def_file}")
layout.read(def_file, options)
top = layout.cell(design)

# Every placed macro must come from the LEF files: the reader makes a dummy
# one, with a warning only, for a name that they don't define
lef_macros = set()
for name in lefs:
    with open(name) as lef:
        lef_macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
undefined = sorted({inst.cell.name for inst in top.each_inst()
                    if not inst.cell.name.startswith("VIA_")} - lef_macros)
if undefined:
    print(f"stream: ERROR cells placed in {design} without a LEF macro: "
          f"{' '.join(undefined)}")
    sys.exit(1)

# Replace the cells' abstracts by their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split(","):
    print(f"stream: merging {name}")
    layout.read(name)

# Keep only the design's own tree
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# Check that every cell has a layout
empty_allowed = re.compile(allow_empty)
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if empty_allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout, as expected")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"stream: ERROR {cell.name} is not placed in {design}")
        errors += 1

result.write(out_file)
print(f"stream: wrote {out_file} with {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
