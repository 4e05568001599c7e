# gds_partitions.py TOP_GDS TOP_NETLIST PARTITION_GDS...
import collections
import re
import sys

import klayout.db as db


def content(layout, cell):
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] += count
    children = collections.Counter(layout.cell(instance.cell_index).name for instance in cell.each_inst())
    return shapes, children, cell.bbox()


top_file, netlist = sys.argv[1:3]
top = db.Layout()
top.read(top_file)
top_cell = top.top_cell()
with open(netlist) as stream:
    text = stream.read()

failures = 0
for part_file in sys.argv[3:]:
    part = db.Layout()
    part.read(part_file)
    name = part.top_cell().name
    expected = content(part, part.top_cell())

    # every placement in the netlist has the partition's own layout under it
    placements = len(re.findall(rf"^\s*{name}\s+\S+\s*\(", text, re.MULTILINE))
    cell = top.cell(name)
    if cell is None:
        print(f"gds: {top_file} has no cell {name}")
        failures += 1
        continue
    placed = sum(1 for instance in top_cell.each_inst() if instance.cell_index == cell.cell_index())
    found = content(top, cell)
    shape_count = sum(found[0].values())
    problems = []
    if placements == 0:
        problems.append(f"{netlist} places no {name}")
    if placed != placements:
        problems.append(f"{placed} placements in the GDS against {placements} in the netlist")
    if shape_count == 0 and not found[1]:
        problems.append("the cell is empty")
    if found[0] != expected[0]:
        problems.append(f"{shape_count} shapes of its own against {sum(expected[0].values())} in {part_file}")
    if found[1] != expected[1]:
        problems.append(f"{sum(found[1].values())} instances against {sum(expected[1].values())} in {part_file}")
    if found[2] != expected[2]:
        problems.append(f"extent {found[2]} against {expected[2]} in {part_file}")
    if problems:
        failures += 1
        print(f"gds: {name} in {top_file}: " + "; ".join(problems))
    else:
        print(f"gds: {name}: {placed} of {placements} placements in {top_cell.name} hold its layout, {shape_count} shapes and "
              f"{sum(found[1].values())} instances of its own, as in {part_file}")

sys.exit(1 if failures else 0)
