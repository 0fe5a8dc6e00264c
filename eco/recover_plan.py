#!/usr/bin/env python3
# Choice of the buffers to remove

import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("tables", nargs="+", help="timing tables of the recovery sessions, one per mode and corner")
parser.add_argument("--hold-floor", action="append", required=True, metavar="CORNER=PS",
                    help="least hold slack that a path through a removed buffer may keep, per corner")
parser.add_argument("--margin", type=float, default=3.0, help="hold margin above the floor (ps)")
parser.add_argument("--setup-margin", type=float, default=20.0,
                    help="setup slack that the buffer's driver must keep above the session's worst (ps)")
parser.add_argument("--path-limit", type=int, default=400, help="path count at which a search was cut off")
parser.add_argument("--removals", required=True)
parser.add_argument("--summary", required=True)
parser.add_argument("--macro-pattern", default=r"u_macro/", help="endpoints on a macro pin")
arguments = parser.parse_args()
macro_pin = re.compile(arguments.macro_pattern)
floors = {}
for entry in arguments.hold_floor:
    corner, value = entry.split("=")
    floors[corner] = float(value)


def number(text):
    value = float(text)
    return value if value < 1e20 else math.inf


# Read every session's table
sessions = {}
for table in arguments.tables:
    worst = None
    buffers = {}
    with open(table) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst = (fields[1], fields[2], number(fields[3]), number(fields[4]))
            elif fields[0] == "missing":
                sys.exit(f"FAIL recover_plan: {fields[1]} is not in the database of {table}")
            elif fields[0] in ("class", "electrical", "port"):
                continue
            elif fields[0] == "buffer":
                name, pin_hold, pin_setup, driver_setup = fields[1], *map(number, fields[2:5])
                entry = {"pin_hold": pin_hold, "driver_setup": driver_setup}
                if len(fields) > 5:
                    entry["delay"] = float(fields[5])
                    entry["ends"] = {end: float(slack) for end, slack in
                                     (item.rsplit("=", 1) for item in fields[6:])}
                buffers[name] = entry
    if worst is None:
        sys.exit(f"FAIL recover_plan: {table} has no worst slack line")
    mode, corner, setup, hold = worst
    if corner not in floors:
        sys.exit(f"FAIL recover_plan: no hold floor for corner {corner}")
    sessions[(mode, corner)] = {"setup": setup, "hold": hold, "buffers": buffers}
    print(f"recover_plan: {mode} {corner}: worst setup {setup:.1f} ps, hold {hold:.1f} ps, {len(buffers)} buffers")
names = sorted(set.union(*(set(session["buffers"]) for session in sessions.values())))
for key, session in sessions.items():
    if set(session["buffers"]) != set(names):
        sys.exit(f"FAIL recover_plan: session {key} lists a different set of buffers")


# Decide each buffer alone
# A session in which no path through the buffer is timed (a link between the two clock domains
# in the functional mode) sets no bound. A buffer whose paths end on a macro pin stays, since
# the macros have a typical view only and their hold at SS and FF is an estimate.
def refusal(name):
    for (mode, corner), session in sessions.items():
        entry = session["buffers"][name]
        if any(macro_pin.search(end) for end in entry.get("ends", {})):
            return f"ends on a macro pin in {mode} {corner}"
        floor = floors[corner] + arguments.margin
        if entry["driver_setup"] < session["setup"] + arguments.setup_margin:
            return f"setup at its driver in {mode} {corner}"
        if entry["pin_hold"] == math.inf:
            continue
        if "delay" not in entry:
            return f"hold in {mode} {corner}"
        if len(entry["ends"]) >= arguments.path_limit:
            return f"path search cut off in {mode} {corner}"
        for slack in entry["ends"].values():
            if slack - entry["delay"] < floor:
                return f"hold in {mode} {corner}"
    return None


def headroom(name):
    least = math.inf
    for (mode, corner), session in sessions.items():
        entry = session["buffers"][name]
        for slack in entry.get("ends", {}).values():
            least = min(least, slack - entry["delay"] - floors[corner])
    return least


# Choose in order of headroom, charging each choice to the endpoints that it reaches
# Every removed buffer that reaches an endpoint is taken to lie on the worst path there, so the
# delays of all removals into one endpoint add up.
reasons = {}
eligible = []
for name in names:
    reason = refusal(name)
    if reason:
        reasons[reason.split(" in ")[0]] = reasons.get(reason.split(" in ")[0], 0) + 1
    else:
        eligible.append(name)
eligible.sort(key=lambda name: (-headroom(name), name))
least_through = {}
charged = {}
chosen = []
for name in eligible:
    fits = True
    for (mode, corner), session in sessions.items():
        entry = session["buffers"][name]
        floor = floors[corner] + arguments.margin
        for end, slack in entry.get("ends", {}).items():
            key = (mode, corner, end)
            if min(slack, least_through.get(key, math.inf)) - charged.get(key, 0.0) - entry["delay"] < floor:
                fits = False
    if not fits:
        reasons["shares an endpoint with a chosen buffer"] = reasons.get("shares an endpoint with a chosen buffer", 0) + 1
        continue
    chosen.append(name)
    for (mode, corner), session in sessions.items():
        entry = session["buffers"][name]
        for end, slack in entry.get("ends", {}).items():
            key = (mode, corner, end)
            least_through[key] = min(slack, least_through.get(key, math.inf))
            charged[key] = charged.get(key, 0.0) + entry["delay"]


# Write the list and the summary
def kind(name):
    if name.startswith("hold"):
        return "hold"
    if name.startswith("handshake_scan_link"):
        return "eco_scan_link"
    return "scan_link"


with open(arguments.removals, "w") as output:
    output.write("".join(f"{name}\n" for name in sorted(chosen)))
with open(arguments.summary, "w") as output:
    output.write(f"candidates {len(names)}\n")
    for label in ("hold", "scan_link", "eco_scan_link"):
        total = sum(kind(name) == label for name in names)
        removed = sum(kind(name) == label for name in chosen)
        output.write(f"{label} {removed} of {total}\n")
    for reason, count in sorted(reasons.items()):
        output.write(f"kept, {reason}: {count}\n")
print(open(arguments.summary).read(), end="")
print(f"recover_plan: {len(chosen)} of {len(names)} buffers to remove")
