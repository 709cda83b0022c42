import os
import re
import sys

import pya


def fail(message):
    # KLayout ends with status 0 on sys.exit with a message, so a failure
    # is printed and raised with status 1.
    print("ERROR: " + message, file=sys.stderr, flush=True)
    raise SystemExit(1)


# Variables from the command line (klayout -rd): def_file, gds_file,
# bank_lef, bank_gds.
design = "bpu_top"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef")] + [os.path.abspath(bank_lef)]
cell_gds = [os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds")] + [bank_gds]
# The SRAM ships no layout and stays an empty instance.
no_layout = re.compile(r"fakeregfile_.*")

# LAYER MAP AND LEFS
# The platform's .lyt names its LEFs relative to the DEF's folder, and a
# LEF that is not found costs the vias with a warning only, so the paths
# are given in full here.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
for path in lefs + cell_gds:
    if not os.path.exists(path):
        fail("missing " + path)

# DEF AND CELL LAYOUTS
# The partition's GDS brings its own cell and the kit cells inside it,
# which are the same as the top's.
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cell_gds:
    layout.read(gds)

# PARTITION PLACEMENT
# The LEF reader takes relative paths from the DEF's folder, so the
# partition's abstract, named relative to the work folder, was not read:
# the DEF reader made a dummy macro without an outline and set each
# partition's origin at its DEF location, and the mirrored copies (FS, FN,
# S) lay outside their place (top-r6: sign-off's LVS found u_bank1 to
# u_bank3 displaced by a partition's width or height). The path is now
# absolute, and each partition's outline is held to its DEF location, as
# DEF places a component.
with open(def_file) as handle:
    def_text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
bank_places = sorted((int(x) / units, int(y) / units) for x, y in re.findall(
    r"^\s*- \S+ bpu_bank \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) \S+", def_text, re.M))
bank = layout.cell("bpu_bank")
outlines = sorted((round(inst.dbbox().left, 3), round(inst.dbbox().bottom, 3))
                  for inst in top.each_inst() if inst.cell_index == bank.cell_index())
if len(bank_places) != 4 or outlines != bank_places:
    fail("partition outlines start at %s, the DEF places them at %s" % (outlines, bank_places))
print("partitions at %s" % (outlines,))

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not no_layout.match(cell.name):
        print("ERROR: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("ERROR: orphan cell %s" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

final.write(gds_file)
print("GDS: %s, %d cells" % (gds_file, final.cells()))
