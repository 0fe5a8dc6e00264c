#!/usr/bin/env python3
# Worst slack of the recovered layout against the start layout

import argparse
import math
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", nargs="+", required=True, help="timing tables of the start layout")
parser.add_argument("--final", nargs="+", required=True, help="timing tables of the recovered layout")
parser.add_argument("--report", required=True)
parser.add_argument("--new-mode", action="append", default=[],
                    help="a mode that the start layout was not signed off in: setup must meet, and hold the corner's floor")
parser.add_argument("--report-only", action="store_true", help="write the comparison without judging it")
arguments = parser.parse_args()


def worst_lines(tables):
    worst = {}
    electrical = {}
    for table in tables:
        key = None
        misses = None
        with open(table) as source:
            for line in source:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "worst":
                    key = (fields[1], fields[2])
                    worst[key] = (float(fields[3]), float(fields[4]))
                elif fields[0] == "electrical":
                    misses = int(fields[1]) + int(fields[2])
        if key is None or misses is None:
            sys.exit(f"FAIL recover_check: {table} has no worst slack or electrical line")
        electrical[key] = misses
    return worst, electrical


start, start_electrical = worst_lines(arguments.start)
final, final_electrical = worst_lines(arguments.final)
if set(start) != set(final):
    sys.exit(f"FAIL recover_check: the start tables give {sorted(start)} and the final ones {sorted(final)}")

# Floors
# A side that met at the start may not get worse. One that missed (removal in capture on the
# start layout) must meet with the corner's least hold slack of the modes that met there.
corner_hold = {}
for (mode, corner), (setup, hold) in start.items():
    if hold >= 0 and mode not in arguments.new_mode:
        corner_hold[corner] = min(corner_hold.get(corner, math.inf), hold)
rows = []
failed = 0
for key in sorted(start):
    mode, corner = key
    for index, side in enumerate(("setup", "hold")):
        before = start[key][index]
        after = final[key][index]
        if mode in arguments.new_mode:
            floor = corner_hold.get(corner, 0.0) if side == "hold" else 0.0
        elif before >= 0:
            floor = before
        elif side == "hold":
            floor = corner_hold.get(corner, 0.0)
        else:
            floor = 0.0
        verdict = "ok" if after >= floor - 0.0005 else "FAIL"
        failed += verdict == "FAIL"
        rows.append(f"{mode}\t{corner}\t{side}\t{before:.1f}\t{after:.1f}\t{floor:.1f}\t{verdict}")

# Slew and capacitance misses may not grow
for key in sorted(start):
    verdict = "ok" if final_electrical[key] <= start_electrical[key] else "FAIL"
    failed += verdict == "FAIL"
    rows.append(f"{key[0]}\t{key[1]}\telectrical\t{start_electrical[key]}\t{final_electrical[key]}\t{start_electrical[key]}\t{verdict}")

with open(arguments.report, "w") as output:
    output.write("mode\tcorner\tside\tstart_ps\tfinal_ps\tfloor_ps\tverdict\n")
    output.write("".join(row + "\n" for row in rows))
print(open(arguments.report).read(), end="")
if arguments.report_only:
    print(f"recover_check: {failed} figures beyond their floor, reported only")
    sys.exit(0)
if failed:
    sys.exit(f"FAIL recover_check: {failed} figures beyond their floor")
print(f"recover_check: all {len(rows)} figures at or within their floor")
