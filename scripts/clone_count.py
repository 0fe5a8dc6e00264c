#!/usr/bin/env python3
# Per-tree register copy and clone count

import argparse
import collections
import os
import re
import sys

FLOP = re.compile(r"^\s*(?:DFF|SDF|ASYNC)\w+\s+\\?(\S+)")
TREE = re.compile(r"g_tree\\?\[(\d+)\\?\]")
KEPT = {
    "s02_sample": re.compile(r"g_tree\\?\[\d+\\?\]\.u_tree\.s02_sample"),
    "path": re.compile(r"g_tree\\?\[\d+\\?\]\.u_tree\.u_s\d\d_level\.path_out"),
}

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/flow/1_synth.v", help="synthesized netlist")
parser.add_argument("--clones", default="build/flow/reports/clones.txt", help="clone list of the placed database")
arguments = parser.parse_args()
failures = []


def finish():
    for message in failures:
        print(f"clone_count: {message}")
    if failures:
        print(f"FAIL clone_count: {len(failures)} problems")
        sys.exit(1)
    print("PASS clone_count: every tree keeps its own copies and the clone list is filled")
    sys.exit(0)


# Count per-tree registers in the synthesized netlist
if not os.path.exists(arguments.netlist):
    failures.append(f"no netlist {arguments.netlist}")
    finish()
print(f"clone_count: reading {arguments.netlist}")
copies = collections.defaultdict(lambda: collections.Counter())
trees = set()
with open(arguments.netlist) as netlist:
    for line in netlist:
        match = FLOP.match(line)
        if not match:
            continue
        name = match.group(1)
        tree = TREE.search(name)
        if not tree:
            continue
        trees.add(int(tree.group(1)))
        for kind, pattern in KEPT.items():
            if pattern.search(name):
                copies[int(tree.group(1))][kind] += 1
if not trees:
    failures.append("the netlist has no tree registers")
    finish()
print(f"clone_count: {'tree':>6s} {'s02_sample':>11s} {'path':>6s}")
for tree in range(max(trees) + 1):
    print(f"clone_count: {tree:6d} {copies[tree]['s02_sample']:11d} {copies[tree]['path']:6d}")
    for kind in KEPT:
        if copies[tree][kind] == 0:
            failures.append(f"tree {tree} has no {kind} registers of its own in the netlist")

# Count clones in the placed database
if not os.path.exists(arguments.clones):
    failures.append(f"no clone list {arguments.clones}")
    finish()
print(f"clone_count: reading {arguments.clones}")
clones = collections.Counter()
registers = collections.Counter()
with open(arguments.clones) as listing:
    next(listing, None)
    for line in listing:
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 2:
            continue
        register, copy = fields[0], fields[1]
        tree = TREE.search(register)
        group = f"tree {tree.group(1)}" if tree else "shared"
        if copy == register:
            registers[group] += 1
        elif "_clone" in copy:
            clones[group] += 1
for group in sorted(set(clones) | set(registers)):
    print(f"clone_count: {group:8s} {registers[group]:4d} registers, {clones[group]:4d} clones")
if sum(clones.values()) == 0:
    failures.append("the clone list holds no clones")
finish()
