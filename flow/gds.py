# GDS merge

import os
import sys

import pya

level = os.environ["LEVEL"]
build = os.environ["BUILD"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
partitions = {"atc_top": ["build/slice/atc_slice", "build/tracker/atc_tracker"]}.get(level, [])

# Take the partitions of another stepping when asked, such as the B stepping's slice
if os.environ.get("PARTITIONS"):
    partitions = os.environ["PARTITIONS"].split()

# Take the layer map and LEF/DEF settings from the platform's technology
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", memory + ".lef") for memory in ("fakeram_256x128", "fakeregfile_64x64", "fakeram_32x46")]
lefs += [partition + ".lef" for partition in partitions]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# Read the routed design with every cell as an empty instance, to be filled from its own layout below
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(os.path.join(build, "11_finish.def"), options)
top = layout.top_cell()
print("gds: read %s, %d cells" % (top.name, layout.cells()))

# Fill the cells from the partitions' layouts first, then from the kit's cell libraries
sources = [partition + ".gds" for partition in partitions]
sources += [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("R", "L", "SL")]
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for source in sources:
    layout.read(source, merge)
    print("gds: merged %s" % source)

# Place the partitions again from the DEF. Their cells were empty while the DEF was read, so a flipped
# partition was placed as if it had no size; its origin must move by its width or height.
orientations = {"N": (0, False), "FN": (180, True), "FS": (0, True), "S": (180, False)}
partition_names = [os.path.basename(partition) for partition in partitions]
placements = {}
with open(os.path.join(build, "11_finish.def")) as definition:
    for line in definition:
        words = line.split()
        if len(words) >= 10 and words[0] == "-" and words[2] in partition_names and words[4] in ("FIXED", "PLACED"):
            x = float(words[6]) / 1000.0
            y = float(words[7]) / 1000.0
            placements[(words[2], round(x, 3), round(y, 3))] = words[9]
for instance in list(top.each_inst()):
    cell = instance.cell
    if cell.name not in partition_names:
        continue
    x = instance.dcplx_trans.disp.x
    y = instance.dcplx_trans.disp.y
    orientation = placements.get((cell.name, round(x, 3), round(y, 3)))
    if orientation is None:
        print("gds: %s at %.3f %.3f is not a placement of the DEF" % (cell.name, x, y))
        sys.exit(1)
    angle, mirror = orientations[orientation]
    width = cell.dbbox().width()
    height = cell.dbbox().height()
    shift_x = width if orientation in ("FN", "S") else 0.0
    shift_y = height if orientation in ("FS", "S") else 0.0
    instance.dcplx_trans = pya.DCplxTrans(1.0, angle, mirror, x + shift_x, y + shift_y)
    print("gds: %s placed %s at %.3f %.3f" % (cell.name, orientation, x, y))

# Drop the library cells that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Check that only the SRAM models, which have no drawn layout, are left empty
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("fakeram") and not cell.name.startswith("fakeregfile"):
        empty.append(cell.name)
if empty:
    print("gds: %d cells without a layout, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))
    sys.exit(1)
if layout.top_cells() != [top]:
    print("gds: more than one top cell: %s" % ", ".join(cell.name for cell in layout.top_cells()))
    sys.exit(1)

# Write every timestamp as zero. The writer stamps the library and each cell with the time of writing, which made
# two streams of one database differ.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(os.path.join(build, level + ".gds"), save)
print("gds: wrote %s" % os.path.join(build, level + ".gds"))
