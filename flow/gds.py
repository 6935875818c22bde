"""Streams a level's final DEF to GDS with the kit's cell layouts and the layouts of hardened blocks."""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF files, after the kit's")
    parser.add_argument("--gds", action="append", default=[], help="layouts of cells and blocks")
    parser.add_argument("--black-box", default="fakeram", help="prefix of macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    # the technology's LEF path counts from the DEF's folder, so every LEF is named by its full path
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)

    # cells take the layouts from the GDS files; the DEF reader's abstracts are emptied first
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    errors = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or not cell.is_empty():
            continue
        if cell.name.startswith(args.black_box):
            print(f"black box: {cell.name}")
        else:
            print(f"error: no layout for {cell.name}")
            errors += 1

    # only the design and what it places go into the file
    out = db.Layout()
    out.dbu = layout.dbu
    out.create_cell(args.top).copy_tree(top)
    for cell in out.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1
    # without the writer's timestamps the same layout always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    out.write(args.out, options)
    print(f"wrote {args.out}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
