# GDS stream of a routed level

import argparse
import collections
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="cell libraries")
    parser.add_argument("--block", action="append", default=[], help="hardened blocks' own GDS")
    parser.add_argument("--black-box", action="append", default=[],
                        help="a macro that has no layout and stays an empty cell")
    return parser.parse_args()


def same_shapes(first, second):
    layout = first.layout()
    for index in layout.layer_indexes():
        mine = db.Region(first.begin_shapes_rec(index))
        theirs = db.Region(second.begin_shapes_rec(index))
        if not (mine ^ theirs).is_empty():
            return False
    return True


def def_via_counts(def_file):
    # Count each via name placed in the DEF's signal and supply wiring.
    counts = collections.Counter()
    section = None
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            for match in re.finditer(r"\)\s+([A-Za-z_][\w\[\]$.]*)", line):
                name = match.group(1)
                if name in ("NEW", "RECT", "MASK", "DO", "VIRTUAL"):
                    continue
                repeat = re.match(r"\s*DO\s+(\d+)\s+BY\s+(\d+)", line[match.end():])
                counts[name] += int(repeat.group(1)) * int(repeat.group(2)) if repeat else 1
    return counts


def main():
    arguments = parse_arguments()
    print(f"gds: {arguments.top} from {arguments.def_file}")

    # Read the DEF with absolute LEF paths
    # The .lyt's LEF paths count from the DEF's folder, and a LEF that is not found there
    # drops every via that it defines with only a warning. The LEFs are therefore named
    # here in full, and none is picked up from the DEF's folder.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.paths_relative_to_cwd = True
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")

    # Empty the LEF views of the placed cells
    # Vias stay, since they come from the DEF and the technology LEF alone.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Read the cell libraries into the LEF views
    for path in arguments.gds:
        print(f"gds: reading {path}")
        layout.read(path)

    # Read each hardened block
    # Its cells come in renamed where a name is taken. An empty cell of that name (the
    # block's own LEF view, or a black box) gives way to the block's cell, and a copy of a
    # kit cell or via that draws the same shapes is folded into the cell already read.
    for path in arguments.block:
        print(f"gds: reading block {path}")
        before = {cell.cell_index() for cell in layout.each_cell()}
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.RenameCell
        layout.read(path, block_options)
        added = [index for index in range(layout.cells()) if index not in before and layout.is_valid_cell_index(index)]
        replaced = {}
        for index in added:
            cell = layout.cell(index)
            base = re.sub(r"\$\d+$", "", cell.name)
            original = layout.cell(base) if base != cell.name else None
            if original is None:
                continue
            if original.is_empty():
                replaced[original.cell_index()] = index
            elif same_shapes(cell, original):
                replaced[index] = original.cell_index()
        parents = {parent for index in replaced for parent in layout.cell(index).each_parent_cell()}
        for parent in parents:
            for instance in list(layout.cell(parent).each_inst()):
                if instance.cell_index in replaced:
                    instance.cell_index = replaced[instance.cell_index]
        for old, new in replaced.items():
            name = re.sub(r"\$\d+$", "", layout.cell(old).name)
            layout.cell(old).prune_cell()
            if layout.cell(new).name != name:
                layout.rename_cell(new, name)
        print(f"gds: {len(added)} cells read from {path}, {len(replaced)} merged with cells of the same name")

    # Keep only the design's own tree
    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(arguments.top).copy_tree(top)
    top = streamed.cell(arguments.top)

    # Check the cells
    errors = 0
    black_boxes = set(arguments.black_box)
    empty = [cell.name for cell in streamed.each_cell() if cell.is_empty()]
    for name in empty:
        if re.sub(r"\$\d+$", "", name) in black_boxes:
            print(f"gds: {name} is a black box with no layout, left empty as intended")
        else:
            print(f"gds: ERROR {name} has no layout in any GDS given")
            errors += 1
    for cell in streamed.each_cell():
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            print(f"gds: ERROR {cell.name} is placed nowhere")
            errors += 1

    # Check the vias
    # Every via that the DEF places must be in the stream, or a LEF was missed.
    wanted = def_via_counts(arguments.def_file)
    found = collections.Counter()
    for instance in top.each_inst():
        name = streamed.cell(instance.cell_index).name
        if name.startswith("VIA_"):
            found[name[len("VIA_"):]] += instance.size()
    missing = {name: count - found[name] for name, count in wanted.items() if found[name] < count}
    for name, count in sorted(missing.items()):
        print(f"gds: ERROR {count} of {wanted[name]} vias {name} are missing from the stream")
        errors += 1
    print(f"gds: {sum(found.values())} vias of {len(found)} kinds in the top cell, "
          f"{sum(wanted.values())} placed in the DEF")

    # Write
    print(f"gds: {streamed.cells()} cells, {top.child_instances()} instances in {arguments.top}")
    if errors:
        sys.exit(f"gds: {errors} errors, {arguments.out} not written")
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    streamed.write(arguments.out, save_options)
    print(f"gds: wrote {arguments.out}")


if __name__ == "__main__":
    main()
