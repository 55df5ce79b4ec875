"""Streams a routed DEF to GDS with the kit's cell layouts, and those of hardened blocks, in place of their LEF views
(klayout -zz -rd NAME=VALUE -r; blocks as -rd block_lefs=A.lef,B.lef -rd block_gds=A.gds,B.gds)."""

import glob
import os
import sys

import pya


KIT_SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def lef_macro(lef):
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                return words[1]
    fail(f"{lef} names no macro")


def main():
    names = globals()
    for name in ("platform", "def_file", "gds_file"):
        if name not in names:
            fail(f"no -rd {name}=... given")

    tech = pya.Technology()
    tech.load(f"{platform}/KLayout/asap7.lyt")
    options = tech.load_layout_options
    config = options.lefdef_config

    # The technology names its LEF relative to the DEF's folder, where a DEF
    # streamed from elsewhere silently loses its vias. Name every LEF here.
    tech_lefs = glob.glob(f"{platform}/lef/asap7_tech_1x_*.lef")
    cell_lefs = sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef"))
    cell_gds = sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds"))
    if len(tech_lefs) != 1 or not cell_lefs or not cell_gds:
        fail(f"no ASAP7 LEF or GDS under {platform}")
    # relative names would count from the DEF's folder too
    block_lefs = [os.path.abspath(name) for name in names.get("block_lefs", "").split(",") if name]
    block_gds = [os.path.abspath(name) for name in names.get("block_gds", "").split(",") if name]
    if len(block_lefs) != len(block_gds):
        fail("every block needs its LEF and its GDS")
    config.lef_files = tech_lefs + cell_lefs + block_lefs
    config.read_lef_with_def = False

    # cells and blocks from their own layouts, never from LEF
    config.macro_resolution_mode = 2
    config.macro_layout_files = cell_gds + block_gds

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        fail(f"{def_file} gives {len(top)} top cells")
    top = top[0]

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
    if empty:
        fail(f"{len(empty)} cells have no layout: {empty[:10]}")

    vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
    if vias == 0:
        fail("the layout has no vias")

    for lef in block_lefs:
        block = lef_macro(lef)
        cell = layout.cell(block)
        if cell is None or cell.is_empty() or cell.child_cells() == 0:
            fail(f"block {block} has no layout of its own")

    # A block's GDS brings its own copies of the kit's cells, which the reader
    # renames (NAME$1). They are the same layouts, so the top's are used.
    merged = 0
    for cell in list(layout.each_cell()):
        base = cell.name.split("$")[0]
        if "$" not in cell.name or not base.endswith(KIT_SUFFIXES) or layout.cell(base) is None:
            continue
        target = layout.cell(base).cell_index()
        for parent_index in list(cell.each_parent_cell()):
            parent = layout.cell(parent_index)
            for inst in [inst for inst in parent.each_inst() if inst.cell_index == cell.cell_index()]:
                inst.cell_index = target
        if not cell.is_top():
            fail(f"{cell.name} is still placed after its instances moved to {base}")
        layout.delete_cell(cell.cell_index())
        merged += 1

    # each block must keep every instance of its own layout
    for lef, gds in zip(block_lefs, block_gds):
        block = lef_macro(lef)
        own = pya.Layout()
        own.read(gds)
        if own.cell(block) is None:
            fail(f"{gds} has no cell {block}")
        expected = sum(1 for _ in own.cell(block).each_inst())
        found = sum(1 for _ in layout.cell(block).each_inst())
        if found != expected:
            fail(f"block {block} holds {found} instances in the merged layout, {expected} in {gds}")

    # without time stamps the same layout always gives the same bytes
    save_options = pya.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    layout.write(gds_file, save_options)
    used = sum(1 for _ in top.each_inst())
    print(f"PASS {gds_file}: top cell {top.name}, {used} instances, {layout.cells()} cells, {vias} via cells"
          + (f", {merged} kit cells of blocks merged" if block_lefs else ""))


main()
