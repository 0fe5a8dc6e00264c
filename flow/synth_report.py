#!/usr/bin/env python3
# Synthesis area report

import json
import os
import re
import sys


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    stat_path, report_path = sys.argv[1], sys.argv[2]
    sizes = read_sizes(os.environ["CELL_LEFS"].split())
    macros = set(os.environ["MACRO_NAMES"].split())
    with open(stat_path) as stat:
        text = stat.read()
    modules = json.loads(text[text.index("{"):])["modules"]
    counts = next(iter(modules.values()))["num_cells_by_type"]

    rows = {"cells": [0, 0.0], "macros": [0, 0.0], "flops": [0, 0.0], "clock gates": [0, 0.0]}
    flavors = {"L": 0, "SL": 0, "R": 0}
    missing = []
    for cell, count in counts.items():
        if cell not in sizes:
            missing.append(cell)
            continue
        width, height = sizes[cell]
        area = count * width * height
        group = "macros" if cell in macros else "cells"
        rows[group][0] += count
        rows[group][1] += area
        if re.match(r"(DFF|SDF|ASYNC_DFF)", cell):
            rows["flops"][0] += count
            rows["flops"][1] += area
        if cell.startswith("ICG"):
            rows["clock gates"][0] += count
            rows["clock gates"][1] += area
        flavor = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if flavor:
            flavors[flavor.group(1)] += count
    if missing:
        sys.exit(f"synth_report: no LEF size for {', '.join(sorted(missing))}")

    standard = rows["cells"][0]
    lines = [f"{'group':<14}{'count':>8}{'area_um2':>12}"]
    for group, (count, area) in rows.items():
        lines.append(f"{group:<14}{count:>8}{area:>12.1f}")
    lines.append("")
    for flavor, name in (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT")):
        share = 100.0 * flavors[flavor] / standard if standard else 0.0
        lines.append(f"{name:<14}{flavors[flavor]:>8}{share:>11.1f}%")
    text = "\n".join(lines) + "\n"
    with open(report_path, "w") as report:
        report.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
