#!/usr/bin/env python3
"""Views for the placement check's second run: the technology LEF with its
OVERLAP layer, which the kit's file holds commented out, and the block's LEF
with the L on that layer. Both are written to the trial's folder only.

    overlap_views.py TECH_LEF BLOCK_LEF OUT
"""
import re
import sys

tech_path, block_path, out = sys.argv[1:4]

tech = open(tech_path).read()
commented = "#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP\n"
if commented not in tech:
    sys.exit(f"overlap_views: {tech_path} has no commented OVERLAP layer")
with open(f"{out}/tech_overlap.lef", "w") as file:
    file.write(tech.replace(commented, "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n"))

block = open(block_path).read()
size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", block, re.M)
if not size or block.count("\n  OBS\n") != 1:
    sys.exit(f"overlap_views: {block_path} has no SIZE or not one OBS")
width, height = float(size.group(1)), float(size.group(2))
# the two rectangles of the L, as the LEF's own obstructions and the floorplan
# have them: the notch is the upper right quarter
arms = [(0, 0, width, height / 2), (0, height / 2, width / 2, height)]
shapes = "".join(f"      RECT {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;\n" for x0, y0, x1, y1 in arms)
with open(f"{out}/mud_overlap.lef", "w") as file:
    file.write(block.replace("\n  OBS\n", "\n  OBS\n    LAYER OVERLAP ;\n" + shapes, 1))
print(f"overlap_views: {out}/tech_overlap.lef and {out}/mud_overlap.lef")
