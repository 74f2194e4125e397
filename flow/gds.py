# Stream a routed DEF to GDS with the kit's cell layouts, run by klayout -b
# with def, out, lefs, layouts and technology given by -rd.
import pya

# The reader takes relative LEF paths from the DEF's folder, so every path
# is made absolute first.
import os

lefs = [os.path.abspath(path) for path in lefs.split()]
layouts = [os.path.abspath(path) for path in layouts.split()]

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layout_files = layouts

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The SRAM macros have no layout in the kit. Their cells stay empty, so the
# GDS holds them as black boxes at their places.
for cell in layout.each_cell():
    if cell.name.startswith("fake"):
        cell.clear_shapes()
        cell.clear_insts()

# Every cell of the design must now have a layout, the macros aside.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("fake"):
        continue
    if cell.is_empty():
        missing.append(cell.name)
if missing:
    raise RuntimeError("no layout for %d cells, such as %s" % (len(missing), ", ".join(sorted(missing)[:5])))

# Time stamps stay out of the library and cell headers, so that the same
# inputs give the same bytes and a rebuilt partition still matches the GDS
# that its sign-off run read.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print("gds: %s with %d cells under %s" % (out, layout.cells(), top.name))
