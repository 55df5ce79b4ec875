"""Streams a routed DEF to GDS with the kit's cell layouts in place of their LEF views (klayout -zz -rd NAME=VALUE -r)."""

import glob
import sys

import pya


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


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
    config.lef_files = tech_lefs + cell_lefs
    config.read_lef_with_def = False

    # cells from their own layouts, never from LEF
    config.macro_resolution_mode = 2
    config.macro_layout_files = cell_gds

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

    layout.write(gds_file)
    used = sum(1 for _ in top.each_inst())
    print(f"PASS {gds_file}: top cell {top.name}, {used} instances, {layout.cells()} cells, {vias} via cells")


main()
