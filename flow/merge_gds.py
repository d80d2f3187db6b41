# GDS of a level: the routed DEF read over the kit's LEFs, with the layouts of
# the kit's cells, the SRAMs and the partition merged in by cell name
import os
import pya

platform = os.environ["PLATFORM_DIR"]
build = os.environ["BUILD_DIR"]
level = os.environ["LEVEL"]
design = {"chain": "brx_chain", "top": "brisling_rxic"}[level]
srams = os.environ["SRAM_MASTERS"].split()
if level == "top" and not srams:
    raise RuntimeError("merge_gds: SRAM_MASTERS names no macro")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
for vt in ("R", "L", "SL"):
    lefs.append(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
if level == "top":
    # a variant's own copy of a macro's LEF takes the kit's place
    copies = {os.path.basename(path): os.path.abspath(path) for path in os.environ.get("MACRO_LEFS", "").split()}
    lefs += [copies.get(name + ".lef", os.path.join(lef_dir, name + ".lef")) for name in srams]
    lefs.append(os.path.abspath(os.path.join(os.environ["CHAIN_ABSTRACT"], "brx_chain.lef")))
config.lef_files = lefs
config.read_lef_with_def = False

# Cells whose GDS is given are taken from it, not drawn from their LEF. The
# kit has no GDS for either SRAM. klayout ends a script that raises
# SystemExit with status 0, so faults raise RuntimeError.
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
# The reader takes relative paths from the DEF's folder, so every path is made absolute.
gds_files += [os.path.abspath(path) for path in os.environ.get("MACRO_GDS", "").split() if path]
missing = [path for path in gds_files if not os.path.exists(path)]
if missing:
    raise RuntimeError(f"merge_gds: missing GDS {missing}")
config.macro_layout_files = gds_files
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)

top = layout.cell(design)
if top is None:
    raise RuntimeError(f"merge_gds: no cell {design} in the DEF")
# The SRAMs have no layout in the kit, so their cells stay empty and are
# judged as black boxes at their pins.
for name in srams:
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()

empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty())
print(f"merge_gds: {layout.cells()} cells, empty: {empty}")
unexpected = [name for name in empty if name not in srams]
if unexpected:
    raise RuntimeError(f"merge_gds: cells without layout: {unexpected}")

# The DEF reader draws the level's own pins on the pin datatype alone, and the
# parent's wires must meet metal there: copy them to the drawing datatype.
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype == 251:
        top.shapes(layout.layer(info.layer, 0)).insert(top.shapes(layer_index))

top.write(os.path.join(build, "final.gds"))
print(f"merge_gds: wrote {os.path.join(build, 'final.gds')}")
