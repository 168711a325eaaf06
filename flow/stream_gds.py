"""Stream a routed DEF to GDS with KLayout, with the layout of every cell from the given GDS files."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--abstract", default="", help="cells that have a LEF and no layout, as a regular expression")
    parser.add_argument("--block", nargs="*", default=[], metavar="NAME=GDS", help="hardened blocks and their GDS")
    args = parser.parse_args()

    platform = os.environ["PLATFORM_DIR"]
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    # Absolute LEF paths, because the technology file's own are relative to the flow's folder
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"stream_gds: {args.def_file} has no cell {args.top}")
    top_index = layout.cell(args.top).cell_index()

    # Empty the cells that the LEFs made, keeping the vias, so that the GDS files fill them
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    abstract = re.compile(args.abstract) if args.abstract else None
    library_cells = set()
    for path in args.gds:
        layout.read(path)
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())

    # A block's own cells (its top and generated vias) are renamed so that they cannot meet the
    # top's, and its copies of the library cells are dropped in favour of the library's.
    for entry in args.block:
        name, path = entry.split("=", 1)
        if not layout.has_cell(name):
            sys.exit(f"stream_gds: {args.def_file} places no block {name}")
        block = db.Layout()
        block.read(path)
        if not block.has_cell(name):
            sys.exit(f"stream_gds: {path} has no cell {name}")
        block_top = block.cell(name)
        shared = set()
        for cell in block.each_cell():
            if cell.name in library_cells or (abstract and abstract.fullmatch(cell.name)):
                shared.add(cell.name)
            elif cell.cell_index() != block_top.cell_index():
                cell.name = f"{name}__{cell.name}"
        target = layout.cell(name)
        mapping = db.CellMapping()
        created = set(mapping.from_names_full(layout, target.cell_index(), block, block_top.cell_index()))
        target.copy_tree_shapes(block_top, mapping)

        # The mapping builds the instances of the cells that it creates; those of the shared cells
        # that the top already holds are placed here
        for inst in block_top.each_inst():
            if not mapping.has_mapping(inst.cell_index):
                sys.exit(f"stream_gds: {path}: {block.cell(inst.cell_index).name} has no counterpart")
            cell_index = mapping.cell_mapping(inst.cell_index)
            if cell_index not in created:
                placed = inst.cell_inst.dup()
                placed.cell_index = cell_index
                target.insert(placed)
        if target.child_instances() != block_top.child_instances():
            sys.exit(f"stream_gds: {name} has {target.child_instances()} instances, {path} {block_top.child_instances()}")
        print(f"stream_gds: {name} filled from {path}")

    # Copy the design's tree alone, which leaves out the libraries' unused cells
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(args.top).copy_tree(layout.cell(args.top))

    errors = 0
    for cell in final.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if abstract and abstract.fullmatch(cell.name):
                print(f"stream_gds: {cell.name} is left empty (no layout in the kit)")
            else:
                print(f"stream_gds: ERROR {cell.name} has no layout in the GDS files")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"stream_gds: ERROR {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"stream_gds: {errors} errors, {args.out} not written")

    final.write(args.out)
    print(f"stream_gds: wrote {args.out} ({final.cells()} cells)")


if __name__ == "__main__":
    main()
