#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import random
import re
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cell_models

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BENCH = "scripts/scan_shift_tb.sv"
TOP = "scan_shift_tb"
MACRO_MODELS = ["tb/macros/fakeram7_2048x39.sv", "tb/macros/fakeram7_64x256.sv"]
CHAINS = 8
CLOCK_TO_Q_NS = 0.1
LONGEST_RUN = 8
TIME_LIMIT_S = 900
started = time.monotonic()
sys.stdout.reconfigure(line_buffering=True)


def finish(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} scan_shift: {message} ({time.monotonic() - started:.0f} s)")
    sys.exit(0 if passed else 1)


def run(command, **options):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT_S, **options)
    except (OSError, subprocess.TimeoutExpired) as error:
        finish(False, f"{command[0]} did not finish: {error}")


def plain(name):
    return name.replace("\\", "")


parser = argparse.ArgumentParser()
parser.add_argument("database", help="stitched database, normally the routed one")
parser.add_argument("report", help="chain report written by the scan stitching stage")
parser.add_argument("--fault", help="case file with edits to the chain report that the check must catch")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--build", default="build/scanshift")
arguments = parser.parse_args()
os.chdir(ROOT)
for path in (arguments.database, arguments.report):
    if not os.path.isfile(path):
        finish(False, f"missing input {path}")
os.makedirs(arguments.build, exist_ok=True)
failures = []

# Read the chain report
declared = {}
chains = {}
with open(arguments.report) as report:
    for line in report:
        header = re.match(r"#\s*(\d+)\s+(\d+)\s+\d+\s*$", line)
        if header:
            declared[int(header.group(1))] = int(header.group(2))
            continue
        fields = line.split("\t")
        if line.startswith("#") or not fields[0].isdigit():
            continue
        chain, position, flop = int(fields[0]), int(fields[1]), fields[2]
        chains.setdefault(chain, []).append((position, flop))
for chain, entries in chains.items():
    positions = [position for position, _ in entries]
    if positions != list(range(len(entries))):
        failures.append(f"chain {chain} positions in the report are not 0 to {len(entries) - 1} in order")
    chains[chain] = [plain(flop) for _, flop in entries]
if sorted(chains) != list(range(CHAINS)):
    finish(False, f"the report lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
print(f"scan_shift: read {sum(map(len, chains.values()))} flops in {len(chains)} chains from {arguments.report}")

# Apply a fault case
# An edit moves one entry of the report, and the header counts follow as if the flow had written it so.
if arguments.fault:
    with open(arguments.fault) as case_file:
        case = json.load(case_file)
    print(f"scan_shift: applying fault case {arguments.fault}: {case['description']}")
    for edit in case["moves"]:
        flop = chains[edit["chain"]].pop(edit["position"])
        chains[edit["to_chain"]].insert(edit["to_position"], flop)
    declared = {chain: len(flops) for chain, flops in chains.items()}

# Check the lengths and their balance
lengths = [len(chains[chain]) for chain in range(CHAINS)]
for chain in range(CHAINS):
    if declared.get(chain) != lengths[chain]:
        failures.append(f"chain {chain} has {lengths[chain]} flops listed but a header count of {declared.get(chain)}")
if max(lengths) - min(lengths) > 1:
    failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")
print(f"scan_shift: chain lengths {' '.join(map(str, lengths))}")
everything = [flop for chain in range(CHAINS) for flop in chains[chain]]
if len(set(everything)) != len(everything):
    failures.append(f"{len(everything) - len(set(everything))} flops appear twice in the report")

# Write the netlist of the database
netlist = os.path.join(arguments.build, "netlist.v")
print(f"scan_shift: writing {netlist} from {arguments.database}")
written = run(["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
               "scripts/write_netlist.tcl"],
              env=dict(os.environ, NETLIST_DATABASE=arguments.database, NETLIST_FILE=netlist))
if written.returncode != 0 or not os.path.isfile(netlist):
    print(written.stdout[-2000:] + written.stderr[-2000:])
    finish(False, f"openroad could not write the netlist (exit {written.returncode})")

# Match the report to the scan flops of the netlist
with open(netlist) as source:
    text = source.read()
scan_flops = {plain(name).strip() for name in
              re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s+(\\\S+\s|\w+)\s*\(", text, re.MULTILINE)}
unknown = [flop for flop in everything if flop not in scan_flops]
unlisted = scan_flops - set(everything)
if unknown:
    failures.append(f"{len(unknown)} flops of the report are not scan flops of the netlist, such as {unknown[0]}")
if unlisted:
    failures.append(f"{len(unlisted)} scan flops of the netlist are on no chain, such as {sorted(unlisted)[0]}")
print(f"scan_shift: netlist has {len(scan_flops)} scan flops")

# Build the cell models
# Every flop output gets a clock-to-Q delay in the build copies. The netlist runs without SDF, and with a
# zero-delay clock tree a flop on a deeper clock branch could otherwise take the data that its
# neighbour has just launched.
try:
    models = cell_models.flavor_models(os.path.join(arguments.build, "cells"))
except FileNotFoundError as error:
    finish(False, str(error))
delayed_models = []
for model in models:
    if "_SEQ_" not in os.path.basename(model):
        delayed_models.append(model)
        continue
    with open(model) as source:
        blocks = re.split(r"(?=^module )", source.read(), flags=re.MULTILINE)
    delayed = 0
    for index, block in enumerate(blocks):
        if re.match(r"module S?DFF?\w*\s*\(", block):
            blocks[index], count = re.subn(r"\bbuf \((QN?), ", rf"buf #({CLOCK_TO_Q_NS}) (\1, ", block)
            delayed += count
    if not delayed:
        finish(False, f"no flop output to delay in {model}")
    target = os.path.join(arguments.build, "cells", "delayed_" + os.path.basename(model))
    with open(target, "w") as output:
        output.write("".join(blocks))
    delayed_models.append(target)

# Write the pattern and the flop probes
# The bits come in random runs of one to eight, because every transition in a chain toggles the logic
# behind its flops and the simulation time grows with that activity.
cycles = 2 * (max(lengths) + 8)
generator = random.Random(arguments.seed)
pattern = []
for chain in range(CHAINS):
    bits = []
    value = generator.getrandbits(1)
    while len(bits) < cycles:
        bits += [value] * generator.randint(1, LONGEST_RUN)
        value ^= 1
    pattern.append(bits[:cycles])
with open(os.path.join(arguments.build, "pattern.hex"), "w") as output:
    for cycle in range(cycles):
        output.write(f"{sum(pattern[chain][cycle] << chain for chain in range(CHAINS)):02x}\n")
probed = {chain: [flop for flop in chains[chain] if flop in scan_flops] for chain in range(CHAINS)}
with open(os.path.join(arguments.build, "scan_shift_run.svh"), "w") as output:
    output.write(f"localparam int CYCLES = {cycles};\n\n")
    output.write("task automatic dump_flops(input int file);\n")
    for chain in range(CHAINS):
        if not probed[chain]:
            continue
        references = ",\n    ".join(f"dut.\\{flop} .QN" for flop in probed[chain])
        output.write(f"  $fdisplay(file, \"chain {chain} %b\", {{\n    {references}}});\n")
    output.write("endtask\n")
print(f"scan_shift: {cycles} cycles of random runs of 1 to {LONGEST_RUN} bits, seed {arguments.seed}")

# Compile in four-state Icarus
sources = [netlist] + MACRO_MODELS + [BENCH] + delayed_models
missing = [name for name in sources if not os.path.exists(name)]
if missing:
    finish(False, f"missing sources: {' '.join(missing[:5])}")
image = os.path.join(arguments.build, "scan_shift.vvp")
print(f"scan_shift: compiling {len(sources)} files")
compiled = run(["iverilog", "-g2012", "-o", image, "-s", TOP, "-I", arguments.build] + sources)
# The kit models carry specify paths and timing checks that Icarus ignores without -gspecify.
messages = [line for line in (compiled.stdout + compiled.stderr).splitlines()
            if "ifnone with an edge-sensitive path" not in line and "Timing checks are not supported" not in line]
for line in messages[:20]:
    print(line)
if compiled.returncode != 0:
    finish(False, f"iverilog exited with {compiled.returncode}")

# Simulate
print(f"scan_shift: simulating {image}")
log_path = os.path.join(arguments.build, "vvp.log")
trace_path = os.path.join(arguments.build, "shift.txt")
if os.path.exists(trace_path):
    os.remove(trace_path)
try:
    with open(log_path, "w") as log:
        process = subprocess.Popen(["vvp", "-n", os.path.abspath(image)], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, cwd=arguments.build)
        watchdog = threading.Timer(TIME_LIMIT_S, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_shift:"):
                print(line, end="")
        process.wait()
        watchdog.cancel()
except OSError as error:
    finish(False, f"vvp did not run: {error}")
if process.returncode != 0:
    finish(False, f"vvp exited with {process.returncode}, log {log_path}")
outputs = []
states = {}
with open(trace_path) as trace:
    for line in trace:
        fields = line.split()
        if fields[0] == "out":
            outputs.append(fields[1])
        elif fields[0] == "chain":
            states[int(fields[1])] = fields[2]
if len(outputs) != cycles + 1:
    finish(False, f"the trace holds {len(outputs)} cycles, not {cycles + 1}")


# Find which input and delay an output follows, to explain a mismatch
def explain(received):
    for delay in range(1, cycles - 16):
        for source in range(CHAINS):
            for inversion in (0, 1):
                sent = "".join(str(bit ^ inversion) for bit in pattern[source][:cycles + 1 - delay])
                if received[delay:] == sent:
                    return f"follows scan_in[{source}] after {delay} cycles{' inverted' if inversion else ''}"
    return "follows no scan_in"


# Check every chain
# The bit sampled before rising edge t left scan_in at edge t - length, inverted once per flop.
print("chain  flops  output  unknown  flops wrong  result")
for chain in range(CHAINS):
    length = lengths[chain]
    inversion = length % 2
    received = "".join(output[CHAINS - 1 - chain] for output in outputs)
    expected = "".join(str(bit ^ inversion) for bit in pattern[chain][:cycles + 1 - length])
    unknown = sum(bit not in "01" for bit in received[length:])
    problems = []
    if unknown:
        problems.append(f"chain {chain} scan_out is unknown in {unknown} cycles after the flush")
    if received[length:] != expected:
        problems.append(f"chain {chain} scan_out {explain(received)}, expected scan_in[{chain}] after {length} "
                        f"cycles{' inverted' if inversion else ''}")

    # The flop at position p holds the bit of edge cycles - 1 - p, inverted p + 1 times.
    wrong = 0
    state = states.get(chain, "")
    slots = {flop: index for index, flop in enumerate(probed[chain])}
    for position, flop in enumerate(chains[chain]):
        if flop not in slots:
            continue
        bit = state[slots[flop]] if len(state) == len(slots) else "x"
        if bit != str(pattern[chain][cycles - 1 - position] ^ ((position + 1) % 2)):
            wrong += 1
    if wrong:
        problems.append(f"chain {chain} has {wrong} flops whose state does not match their report position")
    failures.extend(problems)
    column = "ok" if received[length:] == expected else "wrong"
    print(f"{chain:5}  {length:5}  {column:6}  {unknown:7}  {wrong:11}  {'FAIL' if problems else 'pass'}")

# Verdict
for message in failures:
    print(f"FAIL {message}")
if failures:
    finish(False, f"{len(failures)} problems in the shift through {CHAINS} chains")
finish(True, f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops shift {cycles} cycles as the report says")
