"""Copy a partition's layout for its views, with its via cells renamed.

Usage: gds_prefix.py SOURCE.gds DESTINATION.gds PREFIX

The flow's layout step writes each generated via array as a cell named by
its shape (VIA_VIA56_3_2_66_58 and so on). Two levels can draw different
arrays under one name, and when the top's layout step reads a partition's
layout, cells of one name are merged: run plf-route-4 gave the slice's
VIA_VIA56_3_2_66_58 the top's taller array. Every cell whose name starts
with VIA_ gets the prefix, so that each level keeps its own.
"""
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, destination, prefix = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    renamed = 0
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = prefix + cell.name
            renamed += 1
    if renamed == 0:
        sys.exit(f"gds_prefix: no via cell in {source}")
    layout.write(destination)
    print(f"gds_prefix: {renamed} via cells of {source} renamed with {prefix} in {destination}")


if __name__ == "__main__":
    main()
