import argparse
import collections
import os
import re
import sys

import klayout.db as db


def shape_list(layout, cell):
    shapes = collections.Counter()
    for layer in layout.layer_indexes():
        info = str(layout.get_info(layer))
        for shape in cell.shapes(layer).each():
            shapes[(info, str(shape))] += 1
    return shapes


def placements(layout, top):
    # placements of every cell under top, arrays counted by their members
    counts = collections.Counter()
    memo = {}

    def below(cell):
        if cell.cell_index() in memo:
            return memo[cell.cell_index()]
        found = collections.Counter()
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            found[child.name] += instance.size()
            for name, count in below(child).items():
                found[name] += instance.size() * count
        memo[cell.cell_index()] = found
        return found

    counts.update(below(top))
    return counts


def counted(count, name):
    return f"{count} placement{'' if count == 1 else 's'} of {name}"


def check(arguments):
    failures = []
    layout = db.Layout()
    layout.read(arguments.stream)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds: {arguments.stream}: {layout.cells()} cells, top cells {' '.join(tops)}")
    if tops != [arguments.top]:
        failures.append(f"the stream's top cells are {tops}, expected {arguments.top} alone")
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL: no cell {arguments.top}")
        print("GDS FAIL")
        return 1

    # a block streamed into the level: its cells must be the block's own stream, and the
    # library cells that both streams hold were read twice by the level's stream
    for block in arguments.block:
        name, path, copies = re.fullmatch(r"(\w+)=(.+):(\d+)", block).groups()
        source = db.Layout()
        source.read(path)
        mapped = 0
        repaired = 0
        for cell in source.each_cell():
            if cell.is_ghost_cell() or cell.child_instances() > 0:
                continue
            here = layout.cell(cell.name)
            if here is None:
                failures.append(f"cell {cell.name} of {path} is missing from {arguments.stream}")
                continue
            mapped += 1
            theirs = shape_list(source, cell)
            ours = shape_list(layout, here)
            if ours == theirs:
                continue
            if ours != collections.Counter({key: 2 * count for key, count in theirs.items()}):
                failures.append(f"cell {cell.name} differs between {arguments.stream} and {path}")
                continue
            here.clear_shapes()
            for layer in source.layer_indexes():
                here.shapes(layout.layer(source.get_info(layer))).insert(cell.shapes(layer))
            repaired += 1
        print(f"gds: {mapped} leaf cells of {name} compared with {path}, {repaired} held every shape twice and now hold it once")
        # layers that only the level uses are made known to the block's layout, empty
        for layer in layout.layer_indexes():
            source.layer(layout.get_info(layer))
        if layout.cell(name) is None or layout.cell(name).is_ghost_cell():
            failures.append(f"{name} is not defined in {arguments.stream}")
        else:
            same = db.LayoutDiff().compare(layout.cell(name), source.cell(name),
                                           db.LayoutDiff.SmartCellMapping | db.LayoutDiff.Silent)
            print(f"gds: {name} in the stream {'equals' if same else 'differs from'} {path}")
            if not same:
                failures.append(f"{name} in {arguments.stream} differs from {path}")
        found = placements(layout, top)[name]
        print(f"gds: {counted(found, name)}")
        if found != int(copies):
            failures.append(f"{counted(found, name)}, expected {copies}")

    # references to cells that the stream does not define
    counts = placements(layout, top)
    allowed = re.compile(arguments.allow) if arguments.allow else None
    for cell in layout.each_cell():
        if not cell.is_ghost_cell():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {counted(counts[cell.name], cell.name)}, which the stream does not define (no layout in the kit)")
        else:
            failures.append(f"{counted(counts[cell.name], cell.name)}, which the stream does not define")
    empty = [cell.name for cell in layout.each_cell() if not cell.is_ghost_cell() and cell.is_empty()]
    if empty:
        failures.append(f"empty cells {' '.join(empty)}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"GDS FAIL ({len(failures)})")
        return 1
    if arguments.out:
        layout.write(arguments.out + ".partial.gds")
        os.replace(arguments.out + ".partial.gds", arguments.out)
        print(f"gds: wrote {arguments.out}")
    print("GDS PASS")
    return 0


def undefine(arguments):
    # a stream that places a cell it does not define
    layout = db.Layout()
    layout.read(arguments.stream)
    cell = layout.cell(arguments.cell)
    if cell is None:
        print(f"FAIL: no cell {arguments.cell} in {arguments.stream}")
        return 1
    cell.clear()
    cell.ghost_cell = True
    layout.write(arguments.out)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--stream", required=True)
    checking.add_argument("--top", required=True)
    checking.add_argument("--block", action="append", default=[], help="NAME=STREAM:COPIES")
    checking.add_argument("--allow", default="")
    checking.add_argument("--out")
    checking.set_defaults(run=check)
    breaking = commands.add_parser("undefine")
    breaking.add_argument("--stream", required=True)
    breaking.add_argument("--cell", required=True)
    breaking.add_argument("--out", required=True)
    breaking.set_defaults(run=undefine)
    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
