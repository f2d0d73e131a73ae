import glob
import os
import re
import sys

import klayout.db as db

# Cells without a layout: the memories come with LEF and Liberty views only, so they stay in the
# GDS as empty instances, which sign-off takes as black boxes.
EMPTY_ALLOWED = [r"fakeram_.*", r"fakeram7_.*", r"fakeregfile_.*"]
PARTITION = "sink_pipe"


def shapes_of(cell):
    layout = cell.layout()
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            found.add((info.layer, info.datatype, str(shape.bbox())))
    return found


def main():
    def_file, gds_file = sys.argv[1:3]
    platform = os.environ["PLATFORM_DIR"]
    partition_gds = os.path.abspath(os.environ["PIPE_GDS"])
    partition_lef = os.path.join(os.path.dirname(partition_gds), "views", f"{PARTITION}.lef")

    # The technology's layer map, with the LEF files named in full, since the .lyt counts its
    # own LEF paths from the folder of the DEF.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] \
        + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) \
        + [os.path.join(platform, "lef", f"{memory}.lef") for memory in ("fakeram7_128x64", "fakeregfile_128x64")] \
        + [partition_lef]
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

    # The partition comes from its own GDS. Cells that both layouts hold (the kit's cells and the
    # vias) keep the top's copy, so a via of the same name must have the same shapes in both.
    partition = db.Layout()
    partition.read(partition_gds)
    for cell in partition.each_cell():
        if cell.name.startswith("VIA") and layout.has_cell(cell.name):
            if shapes_of(cell) != shapes_of(layout.cell(cell.name)):
                print(f"stream_gds: via {cell.name} differs between the top and {partition_gds}")
                return 1
    abstract = layout.cell(PARTITION)
    abstract.name = f"{PARTITION}_abstract"
    read_options = db.LoadLayoutOptions()
    read_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(partition_gds, read_options)
    drawn = layout.cell(PARTITION)
    if drawn is None or drawn.is_empty():
        print(f"stream_gds: no {PARTITION} in {partition_gds}")
        return 1
    placed = 0
    for instance in top.each_inst():
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = drawn.cell_index()
            placed += 1
    layout.delete_cell(abstract.cell_index())
    print(f"stream_gds: {placed} instances of {PARTITION} from {partition_gds}")

    missing = [cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty()
               and not any(re.fullmatch(pattern, cell.name) for pattern in EMPTY_ALLOWED)]
    if missing:
        print(f"stream_gds: no layout for {len(missing)} cells, such as {missing[0]}")
        return 1
    extra = [cell.name for cell in layout.top_cells() if cell.name != top.name]
    for name in extra:
        layout.delete_cell_rec(layout.cell(name).cell_index())

    layout.write(gds_file)
    print(f"stream_gds: wrote {gds_file}")
    return 0


sys.exit(main())
