#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cell_models

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BENCH = "tests/reset_xcheck/aurichalcite_sr_xcheck_tb.sv"
TOP = "aurichalcite_sr_xcheck_tb"
MACRO_MODELS = ["tb/macros/fakeram7_2048x39.sv", "tb/macros/fakeram7_64x256.sv"]
TIME_LIMIT_S = 1800


def finish(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} reset_xcheck: {message}")
    sys.exit(0 if passed else 1)


parser = argparse.ArgumentParser()
parser.add_argument("files", nargs="*", help="design files (default: the RTL of design.json)")
parser.add_argument("--netlist", action="store_true", help="the files are a gate-level netlist")
parser.add_argument("--command-file", help="extra iverilog command file, such as a bad-input case")
parser.add_argument("--build", default="build/scripts/reset_xcheck")
arguments = parser.parse_args()
os.chdir(ROOT)

# Collect the sources
if arguments.files:
    design = arguments.files
else:
    with open("design.json") as config:
        design = json.load(config)["files"]
os.makedirs(arguments.build, exist_ok=True)
try:
    if arguments.netlist:
        cells = cell_models.flavor_models(os.path.join(arguments.build, "cells"))
    else:
        cells = cell_models.kit_models()
except FileNotFoundError as error:
    finish(False, str(error))
sources = design + MACRO_MODELS + [BENCH] + cells
missing = [name for name in sources if not os.path.exists(name)]
if missing:
    finish(False, f"missing sources: {' '.join(missing[:5])}")
label = "netlist" if arguments.netlist else "rtl"
print(f"reset_xcheck: {len(design)} {label} files, {len(cells)} cell model files")

# Compile in four-state Icarus
image = os.path.join(arguments.build, f"{label}.vvp")
command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", image, "-s", TOP]
if arguments.command_file:
    print(f"reset_xcheck: applying {arguments.command_file}")
    command += ["-c", arguments.command_file]
command += sources
try:
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT_S)
except (OSError, subprocess.TimeoutExpired) as error:
    finish(False, f"iverilog did not run: {error}")
# The kit models carry specify paths that Icarus does not support and ignores without -gspecify.
messages = [line for line in (compiled.stdout + compiled.stderr).splitlines()
            if "ifnone with an edge-sensitive path" not in line and "cannot be synthesized" not in line]
for line in messages[:20]:
    print(line)
if compiled.returncode != 0:
    finish(False, f"iverilog exited with {compiled.returncode}")
print(f"reset_xcheck: compiled {image}")

# Simulate and read the verdict
log_path = os.path.join(arguments.build, f"{label}.log")
try:
    run = subprocess.run(["vvp", "-n", os.path.abspath(image)], capture_output=True, text=True,
                         timeout=TIME_LIMIT_S, cwd=arguments.build)
except (OSError, subprocess.TimeoutExpired) as error:
    finish(False, f"vvp did not finish: {error}")
with open(log_path, "w") as log:
    log.write(run.stdout + run.stderr)
lines = run.stdout.splitlines()
for line in lines:
    if not line.startswith("ERROR") and "Time:" not in line:
        print(line)
errors = [line for line in lines if line.startswith("ERROR")]
if run.returncode != 0:
    finish(False, f"vvp exited with {run.returncode}, log {log_path}")
problems = []
if "XCHECK PASS" not in lines:
    problems.append("a control output was unknown after reset")
if errors:
    problems.append(f"{len(errors)} assertion errors in the design")
if problems:
    finish(False, f"{', '.join(problems)}, log {log_path}")
finish(True, f"no control output unknown after either reset ({label})")
