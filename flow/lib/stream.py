import pya

# lef paths are given whole, since the technology file's count from the def's folder
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cells come from the kit's gds, vias stay as the def made them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split():
    layout.read(name)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

# Each partition's gds is copied into its own cell. Its via and cell names can repeat the top's
# with other shapes, so it is not read into the top's layout.
merged = []
for name in globals().get("partition_gds", "").split():
    part = pya.Layout()
    part.read(name)
    source = part.top_cell()
    target = stream.cell(source.name)
    if target is None:
        raise RuntimeError("stream: %s is not placed in %s" % (source.name, design))
    target.copy_tree(source)
    merged.append(source.name)

empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty() and cell.name != design)
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    raise RuntimeError("stream: no layout for " + ", ".join(missing))
print("stream: %d cells, partitions merged: %s, srams without layout: %s" % (stream.cells(), ", ".join(merged) or "none", ", ".join(empty) or "none"))
stream.write(gds_file)
