"""Stream a routed DEF to GDS with the kit's layer map, its cells' layouts merged in.

klayout -zz -rd design=DEF -rd lyt=LYT -rd lefs="LEF ..." -rd cells="GDS ..." -rd empty=REGEX -rd out=GDS -r flow/gds.py
"""

import re
import sys

import pya

# the kit's technology gives the layer map; its LEF paths count from the DEF's folder, so the LEFs are named here
tech = pya.Technology.technology_from_xml(open(lyt).read())  # noqa: F821 (names from -rd)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)  # noqa: F821
top = layout.top_cell()

masters = set()
for path in lefs.split():  # noqa: F821
    with open(path) as handle:
        masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))

library = pya.Layout()
for path in cells.split():  # noqa: F821
    library.read(path)

# each master's abstract gives way to its layout; a master without one stays an abstract only if allowed
allowed_empty = re.compile(empty)  # noqa: F821
replaced = 0
kept = set()
missing = set()
for cell in list(layout.each_cell()):
    if cell.name not in masters:
        continue
    source = library.cell(cell.name)
    if source is None:
        (kept if allowed_empty.fullmatch(cell.name) else missing).add(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

if missing:
    sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

layout.write(out)  # noqa: F821
print(f"gds: top {top.name}, {replaced} cells from the kit's GDS, kept as abstracts: {', '.join(sorted(kept)) or 'none'}")
