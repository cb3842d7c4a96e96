"""GDS merge of a routed DEF with the kit's cell layouts."""

import os
import re
import sys

import klayout.db as db


def main():
    top = os.environ["FLOW_TOP"]
    def_file = os.environ["FLOW_GDS_DEF"]
    out_file = os.environ["FLOW_GDS"]
    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
    cell_gds = os.environ["CELL_GDS"].split()
    allow_empty = os.environ.get("FLOW_GDS_ALLOW_EMPTY", "")

    # Give the reader absolute LEF paths. The kit's technology file counts its own from the DEF's folder,
    # and a DEF read from elsewhere then loses its vias with a warning only.
    technology = db.Technology()
    technology.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False

    print(f"stream: reading {def_file}")
    layout = db.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(top).cell_index()

    # Empty the cells that the DEF reader made from LEF abstracts, keeping its vias, then read the layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    # A macro's GDS carries its own copies of the kit cells, so a cell read twice is replaced and no shape doubles
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for gds in cell_gds:
        print(f"stream: merging {gds}")
        layout.read(gds, gds_options)

    # Copy the tile and what it uses into a layout of its own
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(layout.cell(top))

    # Stop on a cell without a layout or a cell that nothing places
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and allow_empty and re.fullmatch(allow_empty, cell.name):
            print(f"stream: cell {cell.name} stays empty, as the kit ships no layout for it")
        elif cell.is_empty():
            print(f"stream: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != top and cell.parent_cells() == 0:
            print(f"stream: cell {cell.name} is placed nowhere")
            errors += 1
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
    print(f"stream: {merged.cells()} cells, {vias} of them vias")
    if vias == 0:
        print("stream: the layout has no vias")
        errors += 1
    if errors:
        return 1

    # Write no time stamps, so that two builds of one layout give the same bytes
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(out_file, save_options)
    print(f"stream: wrote {out_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
