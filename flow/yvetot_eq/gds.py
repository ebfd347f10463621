import argparse
import os
import re
import sys

import klayout.db as db

ROUTING_SECTIONS = ("NETS", "SPECIALNETS")
NOT_VIAS = {"NEW", "MASK", "RECT", "VIRTUAL", "+", ";", "(", ")"}


def def_vias(path):
    """Counts the vias that the DEF's routing places, by name."""
    counts = {}
    section = None
    previous = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ROUTING_SECTIONS:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            if section is None:
                continue
            for word in words:
                # A via follows the point where it stands.
                if previous == ")" and word not in NOT_VIAS and not word[0].isdigit():
                    counts[word] = counts.get(word, 0) + 1
                previous = word
    return counts


def layout_vias(layout, top):
    """Counts the via cells placed in the top cell itself, by name."""
    counts = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if not cell.name.startswith("VIA_") or cell.is_empty():
            continue
        name = cell.name[len("VIA_"):]
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="yvetot_eq")
    args = parser.parse_args()

    for path in [args.def_file, args.lyt] + args.gds:
        if not os.path.isfile(path):
            print(f"FAIL input: no file {path}")
            return 1

    # DEF
    # KLayout counts LEF paths from the DEF's folder, so they are given in full here.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL top: the DEF has no cell {args.top}")
        return 1

    # VIAS
    # A via that KLayout can't resolve is dropped with only a warning.
    wanted = def_vias(args.def_file)
    found = layout_vias(layout, top)
    missing = {name: count for name, count in wanted.items() if found.get(name, 0) < count}
    print(f"{sum(wanted.values())} vias in the DEF, {sum(found.values())} in the layout, "
          f"{len(wanted)} kinds")
    if not wanted or missing:
        name = next(iter(missing), "any")
        print(f"FAIL vias: {len(missing)} kinds missing or short in the layout, "
              f"first {name} ({found.get(name, 0)} of {wanted.get(name, 0)})")
        return 1

    # CELLS
    # Macros are emptied and marked as ghosts, so the first GDS that defines a cell fills it and
    # later copies, such as the kit cells inside the tile's GDS, are skipped.
    macros = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        cell.clear()
        cell.ghost_cell = True
        macros.append(cell.name)
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        print(f"reading {path}")
        layout.read(path, merge)

    empty = [name for name in macros if layout.cell(name).is_empty()]
    if empty:
        print(f"FAIL cells: {len(empty)} cells have no GDS, first {empty[0]}")
        return 1

    # TOP ONLY
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    orphans = [cell.name for cell in result.each_cell()
               if cell.name != args.top and cell.parent_cells() == 0]
    if orphans:
        print(f"FAIL cells: orphan cell {orphans[0]}")
        return 1
    result.write(args.out)
    print(f"{len(macros)} cells filled, {result.cells()} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
