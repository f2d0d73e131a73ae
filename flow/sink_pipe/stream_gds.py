import glob
import os
import re
import sys

import klayout.db as db

# Cells without a layout in the kit. The banks come with LEF and Liberty views only, so they stay
# in the GDS as empty instances, which sign-off takes as black boxes.
EMPTY_ALLOWED = [r"fakeram_.*"]


def main():
    def_file, gds_file = sys.argv[1:3]
    platform = os.environ["PLATFORM_DIR"]

    # The technology's layer map, with the LEF files named in full, since the .lyt counts its
    # own LEF paths from the folder of the DEF.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] \
        + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) \
        + [os.path.join(platform, "lef", "fakeram_256x64.lef")]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    print(f"stream_gds: {top.name} read from {def_file}, {layout.cells()} cells")

    # Every cell but the top and the vias loses its LEF abstract and takes the kit's layout.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for flavor in ("L", "R", "SL"):
        gds = os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds")
        layout.read(gds)
        print(f"stream_gds: cells from {gds}")

    missing = [cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty()
               and not any(re.fullmatch(pattern, cell.name) for pattern in EMPTY_ALLOWED)]
    if missing:
        print(f"stream_gds: no layout for {len(missing)} cells, such as {missing[0]}")
        return 1
    extra = [cell.name for cell in layout.top_cells() if cell.name != top.name]
    for name in extra:
        layout.delete_cell_rec(layout.cell(name).cell_index())

    # no time stamp, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    save.gds2_libname = top.name
    layout.write(gds_file, save)
    print(f"stream_gds: wrote {gds_file}")
    return 0


sys.exit(main())
