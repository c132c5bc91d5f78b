import pya

lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef", f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
        f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef"] + [f"{platform}/lef/{macro}.lef" for macro in macros.split()]
cell_files = [f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds", f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds"]

# the platform's layer map, with the LEF files named here rather than the technology file's
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs + block_lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Each partition's abstract is replaced by its own GDS. Every cell that the GDS brings is emptied
# first, so that reading it adds no second copy of a shape.
for path in blocks.split():
    names = pya.Layout()
    names.read(path)
    for cell in names.each_cell():
        if layout.has_cell(cell.name):
            layout.cell(cell.name).clear()
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
    layout.read(path, merge)
    print(f"gds: {path} merged")

# each standard cell's abstract replaced by its layout; memories stay as their abstracts
library = pya.Layout()
for path in cell_files:
    library.read(path)
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or not library.has_cell(cell.name):
        continue
    cell.clear()
    cell.copy_tree(library.cell(cell.name))
    replaced += 1
print(f"gds: {replaced} cells from the kit's layouts, top {top.name}")

layout.write(gds)
