# Placed utilization check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

# The plan starts the floorplan at 53%. Above 70% the block is not expected to route on M2 to M7,
# so that is the failing bound.
PLANNED = 0.53
parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--limit", type=float, default=0.70, help="largest placed utilization")
arguments = parser.parse_args()


def finish(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} utilization: {message}")
    sys.exit(0 if passed else 1)


if not os.path.exists(arguments.database):
    finish(False, f"no database {arguments.database}")

import flow_common as flow

print(f"utilization: reading {arguments.database}")
tech, design = flow.load_design(arguments.database)
block = design.getBlock()

# Sum instance areas by kind
# Fill is left out, since it only occupies what the cells leave free.
area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if re.match(r"(FILLER|DECAP)", name):
        continue
    kind = "macros" if master.isBlock() else "taps" if name.startswith("TAPCELL") else "cells"
    area[kind] += flow.to_um(design, master.getWidth()) * flow.to_um(design, master.getHeight())
core = block.getCoreArea()
core_area = flow.to_um(design, core.dx()) * flow.to_um(design, core.dy())
if core_area <= 0:
    finish(False, "the database has no core area")
for kind, value in area.items():
    print(f"utilization: {kind:7s} {value:10.1f} um2")
print(f"utilization: core    {core_area:10.1f} um2")

# Compare with the plan and the routability bound
placed = sum(area.values()) / core_area
print(f"utilization: placed {100 * placed:.1f}%, planned start {100 * PLANNED:.0f}%, "
      f"{100 * (placed - PLANNED):+.1f} points")
if placed > arguments.limit:
    finish(False, f"placed utilization {100 * placed:.1f}% is above the {100 * arguments.limit:.0f}% routability bound")
finish(True, f"placed utilization {100 * placed:.1f}%, at most {100 * arguments.limit:.0f}%")
