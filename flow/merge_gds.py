# ============================================================================
# merge_gds.py
# Final DEF streamed to GDS with the kit's cells
# ============================================================================

import os
import re
import sys

import pya


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


design = os.environ["DESIGN_NAME"]
results = os.environ["RESULTS_DIR"]

# Layer map and LEF/DEF options of the platform. Its technology file names
# the LEF relative to the DEF's folder, and a DEF streamed elsewhere then loses
# its vias with a warning alone, so every LEF is given here by its full path.
# Without the cells' LEF, a flipped cell is placed by a guessed size.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH_FILE"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["LAYOUT_LEF_FILES"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(f"{results}/final.def", options)
top = layout.cell(design)

# Cell shapes from the kit's GDS, in place of the outlines read from the DEF
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in os.environ["LAYOUT_GDS_FILES"].split():
    layout.read(gds)

# Only the design's own tree is written, so unused kit cells stay out.
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

empty = sorted(cell.name for cell in final.each_cell() if cell.is_empty())
if empty:
    fail(f"cells without layout: {' '.join(empty)}")

# Every via that the routes use, from the LEF or the DEF's own list, is drawn.
with open(os.environ["TECH_LEF"]) as lef:
    via_names = set(re.findall(r"^\s*VIA\s+(\S+)", lef.read(), re.MULTILINE))
with open(f"{results}/final.def") as def_file:
    own_vias, _, routes = def_file.read().partition("END VIAS")
via_names |= set(re.findall(r"^\s*-\s+(\S+)", own_vias.partition("\nVIAS ")[2], re.MULTILINE))
used = via_names & set(routes.split())
missing = sorted(name for name in used if not final.has_cell(f"VIA_{name}"))
if missing:
    fail(f"vias without layout: {' '.join(missing)}")

# Without time stamps, the same layout gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(f"{results}/final.gds", save_options)
print(f"{design}: {final.cells()} cells, {len(used)} vias written to {results}/final.gds")
