"""Routed DEF to GDS, with the standard cells' layouts merged in (usage: gds_merge.py DEF GDS)."""
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
MACRO_LEFS = [os.path.join(PLATFORM, "lef", f"fakeregfile_{size}.lef") for size in ("128x64", "64x64")]
CELL_GDS = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
MACROS = ("fakeregfile_128x64", "fakeregfile_64x64")


def main(def_path, gds_path):
    tech = db.Technology()
    tech.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [TECH_LEF] + CELL_LEFS + MACRO_LEFS
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # Empty the abstracts, then merge the cells' layouts by name. The register-file macros
    # have no layout in the kit, so they keep their LEF pins and outline.
    used = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or cell.name in MACROS:
            continue
        used.add(cell.name)
        cell.clear()
    for path in CELL_GDS:
        layout.read(path)

    # Every placed standard cell must now have a layout
    empty = sorted(name for name in used if layout.cell(name) is None or layout.cell(name).is_empty())
    if empty:
        sys.exit(f"gds merge: {len(empty)} cells without a layout, first {empty[:5]}")

    # Cells that the kit's libraries bring but the design does not use
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0 and layout.is_valid_cell_index(cell.cell_index()):
            layout.delete_cell(cell.cell_index())

    layout.write(gds_path)
    macros = sorted(name for name in MACROS if layout.cell(name) is not None)
    print(f"gds merge: {top.name}, {len(used)} cell masters merged, macros kept as abstracts: {', '.join(macros)}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
