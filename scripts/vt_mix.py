# SLVT share check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--limit-pct", type=float, default=32.0, help="largest SLVT share of standard cells")
arguments = parser.parse_args()


def finish(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} vt_mix: {message}")
    sys.exit(0 if passed else 1)


if not os.path.exists(arguments.database):
    finish(False, f"no database {arguments.database}")

import flow_common as flow

print(f"vt_mix: reading {arguments.database}")
tech, design = flow.load_design(arguments.database)
block = design.getBlock()

# Count standard cells by flavor
# Taps, fill and decaps carry no logic, so they are left out of the share.
counts = {"L": 0, "SL": 0, "R": 0, "other": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or re.match(r"(TAPCELL|FILLER|DECAP)", name):
        continue
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
    counts[match.group(1) if match else "other"] += 1
cells = sum(counts.values())
if cells == 0:
    finish(False, "the database holds no standard cells")
for flavor in ("L", "SL", "R", "other"):
    print(f"vt_mix: {flavor:5s} {counts[flavor]:7d} {100.0 * counts[flavor] / cells:6.2f}%")

# Hold SLVT to the limit
share = 100.0 * counts["SL"] / cells
if share > arguments.limit_pct:
    finish(False, f"SLVT {share:.2f}% of {cells} cells, above {arguments.limit_pct:g}%")
finish(True, f"SLVT {share:.2f}% of {cells} cells, at most {arguments.limit_pct:g}%")
