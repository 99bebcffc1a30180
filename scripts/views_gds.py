#!/usr/bin/env python3
# ============================================================================
# views_gds.py
# Partition layout merged into the top's GDS
# ============================================================================

import sys

import klayout.db as db


def fail(text):
    print(f"FAIL views_gds: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: views_gds.py TOP_GDS TOP_CELL PARTITION_CELL")
    path, top_name, partition_name = sys.argv[1:]

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")

    top = layout.cell(top_name)
    partition = layout.cell(partition_name)
    if top is None or partition is None:
        fail(f"{path} lacks cell {top_name if top is None else partition_name}")

    placed = sum(1 for instance in top.each_inst() if instance.cell.name == partition_name)
    shapes = sum(partition.shapes(layer).size() for layer in layout.layer_indexes())
    if placed != 4:
        fail(f"{top_name} places {placed} copies of {partition_name}, not 4")
    if shapes == 0:
        fail(f"{partition_name} in {path} holds no shapes of its own, so its layout was not merged")

    # The kit's register files have no layout, so their cells stay empty
    empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty()})
    print(f"{partition_name}: {placed} copies, {shapes} shapes of its own")
    print(f"empty cells: {', '.join(empty) if empty else 'none'}")
    print(f"PASS views_gds: {path}")


if __name__ == "__main__":
    main()
