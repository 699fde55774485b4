# Usage: handoff_assemble.py TOP_GDS PARTITION_GDS OUT_GDS
# Prints "complete" and writes nothing when the top already holds the
# partition's layout, which the caller then copies unchanged, or "merged"
# once OUT_GDS holds the partition in place of its abstract.

import sys

import klayout.db as db

PARTITION = "output_channel"


def content(layout, cell):
    """Shape count per layer and child instance count per cell name."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children


def main():
    top_gds, partition_gds, out_gds = sys.argv[1:4]

    top = db.Layout()
    top.read(top_gds)
    if not top.has_cell(PARTITION):
        print(f"{top_gds} has no cell {PARTITION}")
        return 1
    placed = top.cell(PARTITION)

    partition = db.Layout()
    partition.read(partition_gds)
    if partition.top_cell().name != PARTITION:
        print(f"{partition_gds}: top cell {partition.top_cell().name}, expected {PARTITION}")
        return 1
    if abs(top.dbu - partition.dbu) > 1e-12:
        print(f"database units differ: {top.dbu} in {top_gds}, {partition.dbu} in {partition_gds}")
        return 1

    placed_shapes, placed_children = content(top, placed)
    shapes, children = content(partition, partition.top_cell())
    if (placed_shapes, placed_children) == (shapes, children):
        print("complete")
        return 0

    # An abstract has pins and blockages but no cells. Anything else that
    # differs is another partition run, which is not merged over.
    if placed_children:
        print(f"{top_gds} holds another layout of {PARTITION} than {partition_gds}: "
              f"{sum(placed_children.values())} instances against {sum(children.values())}")
        return 1

    # MERGE
    # The partition's cells replace those of the same name, the abstract
    # among them. The kit's standard cells come in again with the same content.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    top.read(partition_gds, options)
    if content(top, top.cell(PARTITION)) != (shapes, children):
        print(f"merging {partition_gds} into {top_gds} left {PARTITION} unlike its own GDS")
        return 1
    if len(top.top_cells()) != 1:
        print(f"merged layout has top cells {[cell.name for cell in top.top_cells()]}")
        return 1
    top.write(out_gds)
    print("merged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
