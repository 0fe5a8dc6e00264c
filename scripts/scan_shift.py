#!/usr/bin/env python3
# Scan shift and capture simulation

import argparse
import json
import os
import random
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cell_models

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BENCH = "scripts/scan_shift_tb.sv"
TOP = "scan_shift_tb"
REFERENCE_TOP = "scan_capture_reference_tb"
MACRO_MODELS = ["tb/macros/fakeram7_2048x39.sv", "tb/macros/fakeram7_64x256.sv"]
CHAINS = 8
CLOCK_TO_Q_NS = 0.1
LONGEST_RUN = 8
TIME_LIMIT_S = 900
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SUPPORTED = re.compile(r"^(DFFHQN|DFFASRHQN|SDFH)x\w+_ASAP7_75t_(R|L|SL)$")
REGISTER_TYPE = re.compile(r"\$_\w+_$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(", re.MULTILINE)
CAPTURE_INPUTS = [("VIN_VALID", 1), ("VIN_SOF", 1), ("VIN_EOL", 1), ("VIN_LUMA", 10), ("PSEL", 1),
                  ("PENABLE", 1), ("PWRITE", 1), ("PADDR", 16), ("PWDATA", 32), ("PSTRB", 4), ("PPROT", 3)]
started = time.monotonic()
sys.stdout.reconfigure(line_buffering=True)


def finish(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} scan_shift: {message} ({time.monotonic() - started:.0f} s)")
    sys.exit(0 if passed else 1)


def remaining():
    return max(1.0, TIME_LIMIT_S - (time.monotonic() - started))


def run(command, **options):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=remaining(), **options)
    except (OSError, subprocess.TimeoutExpired) as error:
        finish(False, f"{command[0]} did not finish: {error}")


def plain(name):
    return name.replace("\\", "").strip()


def sequential_cells(text):
    return {plain(name): cell for cell, name in INSTANCE.findall(text) if SEQUENTIAL.match(cell)}


def instance_cells(text, prefix):
    return {plain(name): cell for cell, name in INSTANCE.findall(text) if cell.startswith(prefix)}


def scope_and_bit(register):
    scope, _, leaf = register.rpartition(".")
    return scope, re.search(r"(\[\d+\])*$", leaf).group(0)


def concatenation(references, indent="    "):
    return "{\n" + indent + f",\n{indent}".join(references) + "}"


parser = argparse.ArgumentParser()
parser.add_argument("database", help="stitched database, normally the routed one")
parser.add_argument("report", help="chain report written by the scan stitching stage")
parser.add_argument("--reference", help="synthesized netlist of the same build, before scan insertion")
parser.add_argument("--clones", help="clone list of the same build")
parser.add_argument("--fault", help="case file with edits to the chain report or netlist that the check must catch")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--build", default="build/scanshift")
arguments = parser.parse_args()
os.chdir(ROOT)
if not arguments.reference or not arguments.clones:
    finish(False, "the capture needs --reference and --clones")
for path in (arguments.database, arguments.report, arguments.reference, arguments.clones):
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
# A move shifts one entry of the report, and the header counts follow as if the flow had written it so.
# A tie replaces the functional input of one flop in the netlist, which only the capture can see.
case = {}
if arguments.fault:
    with open(arguments.fault) as case_file:
        case = json.load(case_file)
    print(f"scan_shift: applying fault case {arguments.fault}: {case['description']}")
    for edit in case.get("moves", []):
        flop = chains[edit["chain"]].pop(edit["position"])
        chains[edit["to_chain"]].insert(edit["to_position"], flop)
    if case.get("moves"):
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
with open(netlist) as source:
    text = source.read()

# Cut the functional inputs that the fault case names
for tie in case.get("ties", []):
    found = re.search(rf"^\s*\w+\s+{re.escape(chr(92) + tie['flop'])}\s+\(", text, re.MULTILINE)
    start = found.start() if found else 0
    end = text.find(";", start)
    block, count = re.subn(r"\.D\([^()]*\)", f".D(1'b{tie['value']})", text[start:end])
    if not found or count != 1:
        finish(False, f"the fault case names {tie['flop']}, which is no flop with a D input in the netlist")
    text = text[:start] + block + text[end:]
    print(f"scan_shift: D of {tie['flop']} tied to {tie['value']}")
if case.get("ties"):
    with open(netlist, "w") as output:
        output.write(text)

# Match the report to the scan flops of the netlist
scan_flops = {plain(name) for name in
              re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s+(\\\S+\s|\w+)\s*\(", text, re.MULTILINE)}
unknown = [flop for flop in everything if flop not in scan_flops]
unlisted = scan_flops - set(everything)
if unknown:
    failures.append(f"{len(unknown)} flops of the report are not scan flops of the netlist, such as {unknown[0]}")
if unlisted:
    failures.append(f"{len(unlisted)} scan flops of the netlist are on no chain, such as {sorted(unlisted)[0]}")
print(f"scan_shift: netlist has {len(scan_flops)} scan flops")

# Read the reference netlist and the clone list
with open(arguments.reference) as source:
    reference_text = source.read()
routed_cells = sequential_cells(text)
reference_cells = sequential_cells(reference_text)
for label, cells in (("netlist", routed_cells), ("reference netlist", reference_cells)):
    unsupported = sorted({cell for cell in cells.values() if not SUPPORTED.match(cell)})
    if unsupported:
        finish(False, f"the {label} has sequential cells that the capture does not model: {' '.join(unsupported)}")
copies = {}
with open(arguments.clones) as listing:
    rows = [line.rstrip("\n") for line in listing if line.strip()]
if not rows or rows[0].split("\t")[:2] != ["register", "copy"]:
    finish(False, f"{arguments.clones} does not begin with the header register, copy")
for line in rows[1:]:
    fields = line.split("\t")
    if len(fields) < 2:
        finish(False, f"unparsed line in {arguments.clones}: {line}")
    copies[plain(fields[1])] = plain(fields[0])
print(f"scan_shift: reference {arguments.reference} has {len(reference_cells)} flops, "
      f"the netlist {len(routed_cells)}, the clone list {len(rows) - 1} rows")

# Pair every flop of the netlist with a register of the reference
# Registers are matched by name without the cell type that synthesis appends, and clones by the list.
# Synthesis keeps one of two equal registers under either name, so a register left over on both
# sides is paired with the one of the same scope and bit.
reference_by_key = {}
for name in reference_cells:
    key = REGISTER_TYPE.sub("", name)
    if key in reference_by_key:
        finish(False, f"reference flops {reference_by_key[key]} and {name} share a register name")
    reference_by_key[key] = name
routed_keys = {}
for flop in routed_cells:
    routed_keys.setdefault(REGISTER_TYPE.sub("", copies.get(flop, flop)), []).append(flop)
register_of = {}
for key, flops in routed_keys.items():
    if key in reference_by_key:
        register_of.update({flop: reference_by_key[key] for flop in flops})
left_routed = sorted(key for key in routed_keys if key not in reference_by_key)
left_reference = sorted(set(reference_by_key) - set(routed_keys))
for key in left_routed:
    candidates = [other for other in left_reference if scope_and_bit(other) == scope_and_bit(key)]
    rivals = [other for other in left_routed if scope_and_bit(other) == scope_and_bit(key)]
    if len(candidates) == 1 and len(rivals) == 1:
        register_of.update({flop: reference_by_key[candidates[0]] for flop in routed_keys[key]})
        left_reference.remove(candidates[0])
        print(f"scan_shift: {key} stands for {candidates[0]}, which synthesis kept under the other name")
unmatched = sorted(flop for flop in routed_cells if flop not in register_of)
if unmatched:
    finish(False, f"{len(unmatched)} flops of the netlist match no flop of the reference, such as {unmatched[0]}")
if left_reference:
    finish(False, f"{len(left_reference)} flops of the reference match no flop of the netlist, "
                  f"such as {reference_by_key[left_reference[0]]}")
off_chain = sorted(flop for flop in routed_cells if flop not in scan_flops)
members = {}
for flop, register in register_of.items():
    members.setdefault(register, []).append(flop)
for register, flops in members.items():
    if len(flops) > 1 and any(flop in off_chain for flop in flops):
        finish(False, f"register {register} has copies off the chains, whose state the capture cannot set")
print(f"scan_shift: {len(register_of)} flops paired with {len(reference_cells)} registers of the reference, "
      f"{len(off_chain)} of them off the chains")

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

# Write the pattern
# The bits come in random runs of one to eight, because every transition in a chain toggles the logic
# behind its flops and the simulation time grows with that activity. The last bits load the state
# of the capture, in which every clone takes the state of the first flop of its register.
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
state = {}
for chain in range(CHAINS):
    for position, flop in enumerate(chains[chain]):
        register = register_of.get(flop)
        if register is None:
            continue
        inversion = (position + 1) % 2
        if register in state:
            pattern[chain][cycles - 1 - position] = state[register] ^ inversion
        else:
            state[register] = pattern[chain][cycles - 1 - position] ^ inversion
with open(os.path.join(arguments.build, "pattern.hex"), "w") as output:
    for cycle in range(cycles):
        output.write(f"{sum(pattern[chain][cycle] << chain for chain in range(CHAINS)):02x}\n")
print(f"scan_shift: {cycles} cycles of random runs of 1 to {LONGEST_RUN} bits, seed {arguments.seed}")

# Choose the inputs and memory outputs of the capture
# Both simulations force the read data of every macro to the same value, so that the contents
# of the memories cannot differ between them.
macros = instance_cells(text, "fakeram7_")
reference_macros = instance_cells(reference_text, "fakeram7_")
if macros != reference_macros or not macros:
    finish(False, f"the macros of the netlist ({len(macros)}) and of the reference ({len(reference_macros)}) differ")
widths = {"fakeram7_2048x39": 39, "fakeram7_64x256": 256}
forces = []
for name, cell in sorted(macros.items()):
    width = widths.get(cell)
    if width is None:
        finish(False, f"no read width known for macro {cell}")
    forces.append(f"    force dut.\\{name} .rd_out = {width}'h{generator.getrandbits(width):x};\n")
with open(os.path.join(arguments.build, "scan_capture_inputs.svh"), "w") as output:
    for name, width in CAPTURE_INPUTS:
        output.write(f"localparam logic [{width - 1}:0] CAPTURE_{name} = {width}'h{generator.getrandbits(width):x};\n")
    output.write("\ntask force_memories;\n" + "".join(forces) + "endtask\n")
print(f"scan_shift: capture with random inputs and the read data of {len(macros)} macros held")

# Write the flop probes of the netlist
probed = {chain: [flop for flop in chains[chain] if flop in scan_flops] for chain in range(CHAINS)}
with open(os.path.join(arguments.build, "scan_shift_run.svh"), "w") as output:
    output.write(f"localparam int CYCLES = {cycles};\n")
    output.write(f"localparam int UNLOAD = {max(lengths)};\n\n")
    output.write("task automatic dump_flops(input int file, input string label);\n")
    for chain in range(CHAINS):
        if not probed[chain]:
            continue
        references = concatenation([f"dut.\\{flop} .QN" for flop in probed[chain]])
        output.write(f"  $fdisplay(file, \"%s {chain} %b\", label, {references});\n")
    output.write("endtask\n\n")
    output.write("task automatic dump_off_chain(input int file, input string label);\n")
    if off_chain:
        references = concatenation([f"dut.\\{flop} .QN" for flop in off_chain])
        output.write(f"  $fdisplay(file, \"%s %b\", label, {references});\n")
    output.write("endtask\n")

# Write the state forces of the reference
# Each register takes the state that the shift loads into its flops. An off-chain flop takes the
# state that it holds in the netlist before the capture, which that simulation reports.
registers = sorted(reference_cells)
held = {register_of[flop]: index for index, flop in enumerate(off_chain)}
with open(os.path.join(arguments.build, "scan_capture_reference.svh"), "w") as output:
    output.write(f"localparam int HELD = {max(1, len(off_chain))};\n")
    output.write("logic [0:HELD-1] held;\n\n")
    values = {register: f"held[{held[register]}]" if register in held else f"1'b{state.get(register, 'x')}"
              for register in registers}
    output.write("task force_state;\n")
    for register in registers:
        output.write(f"    force dut.\\{register} .QN = {values[register]};\n")
        output.write(f"    force dut.\\{register} .int_fwire_d = {values[register]};\n")
    output.write("endtask\n\n")
    output.write("task release_inputs;\n")
    for register in registers:
        output.write(f"    release dut.\\{register} .int_fwire_d;\n")
    output.write("endtask\n\n")
    output.write("task automatic dump_next(input int file);\n")
    for start in range(0, len(registers), 1000):
        references = concatenation([f"dut.\\{register} .int_fwire_IQN" for register in registers[start:start + 1000]])
        output.write(f"  $fdisplay(file, \"next %b\", {references});\n")
        references = concatenation([f"dut.\\{register} .CLK" for register in registers[start:start + 1000]])
        output.write(f"  $fdisplay(file, \"clocked %b\", {references});\n")
    output.write("endtask\n")
unset = [register for register in registers if register not in held and register not in state]
if unset:
    failures.append(f"{len(unset)} registers of the reference get no state from the shift, such as {unset[0]}")

# Compile both simulations in four-state Icarus
sources = [netlist] + MACRO_MODELS + [BENCH] + delayed_models
reference_sources = [arguments.reference] + MACRO_MODELS + [BENCH] + models
missing = [name for name in sources + reference_sources if not os.path.exists(name)]
if missing:
    finish(False, f"missing sources: {' '.join(missing[:5])}")
image = os.path.join(arguments.build, "scan_shift.vvp")
reference_image = os.path.join(arguments.build, "scan_capture_reference.vvp")
print(f"scan_shift: compiling {len(sources)} files for the netlist and {len(reference_sources)} for the reference")
with ThreadPoolExecutor(2) as pool:
    compiled, reference_compiled = pool.map(
        run,
        [["iverilog", "-g2012", "-o", image, "-s", TOP, "-I", arguments.build] + sources,
         ["iverilog", "-g2012", "-o", reference_image, "-s", REFERENCE_TOP, "-I", arguments.build]
         + reference_sources])
# The kit models carry specify paths and timing checks that Icarus ignores without -gspecify, and each
# state force of the reference is a constant that Icarus evaluates once, as intended.
ignored = ("ifnone with an edge-sensitive path", "Timing checks are not supported",
           "procedural continuous assignments are not yet fully supported",
           "The RHS of this assignment will only be evaluated once")
for label, result in (("netlist", compiled), ("reference", reference_compiled)):
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if not any(known in line for known in ignored)]
    for line in messages[:20]:
        print(line)
    if result.returncode != 0:
        finish(False, f"iverilog exited with {result.returncode} on the {label}")

# Simulate the netlist
print(f"scan_shift: simulating {image}")
log_path = os.path.join(arguments.build, "vvp.log")
trace_path = os.path.join(arguments.build, "shift.txt")
for path in (trace_path, os.path.join(arguments.build, "next.txt")):
    if os.path.exists(path):
        os.remove(path)
try:
    with open(log_path, "w") as log:
        process = subprocess.Popen(["vvp", "-n", os.path.abspath(image)], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, cwd=arguments.build)
        watchdog = threading.Timer(remaining(), process.kill)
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
unloaded = []
states = {}
captured = {}
off_chain_states = {}
with open(trace_path) as trace:
    for line in trace:
        fields = line.split()
        if fields[0] == "out":
            outputs.append(fields[1])
        elif fields[0] == "unload":
            unloaded.append(fields[1])
        elif fields[0] == "chain":
            states[int(fields[1])] = fields[2]
        elif fields[0] == "captured":
            captured[int(fields[1])] = fields[2]
        elif fields[0] in ("before", "after"):
            off_chain_states[fields[0]] = fields[1]
        else:
            finish(False, f"unparsed line in {trace_path}: {line.strip()}")
if len(outputs) != cycles + 1:
    finish(False, f"the trace holds {len(outputs)} cycles, not {cycles + 1}")
if len(unloaded) != max(lengths):
    finish(False, f"the trace holds {len(unloaded)} unload cycles, not {max(lengths)}")
if off_chain and (len(off_chain_states.get("before", "")) != len(off_chain)
                  or len(off_chain_states.get("after", "")) != len(off_chain)):
    finish(False, f"the trace does not hold the {len(off_chain)} off-chain flops before and after the capture")

# Simulate the reference from the same state
before = off_chain_states.get("before", "0")
if any(bit not in "01" for bit in before):
    failures.append(f"{sum(bit not in '01' for bit in before)} off-chain flops are unknown before the capture")
with open(os.path.join(arguments.build, "held.txt"), "w") as output:
    output.write(before.replace("x", "0").replace("z", "0") + "\n")
print(f"scan_shift: simulating {reference_image}")
simulated = run(["vvp", "-n", os.path.abspath(reference_image)], cwd=arguments.build)
with open(os.path.join(arguments.build, "reference.log"), "w") as log:
    log.write(simulated.stdout + simulated.stderr)
if simulated.returncode != 0:
    finish(False, f"vvp exited with {simulated.returncode} on the reference")
next_path = os.path.join(arguments.build, "next.txt")
if not os.path.isfile(next_path):
    finish(False, f"the reference simulation wrote no {next_path}, log {arguments.build}/reference.log")
with open(next_path) as trace:
    lines = [line.split() for line in trace if line.strip()]
next_bits = "".join(fields[1] for fields in lines if fields[0] == "next")
clocked_bits = "".join(fields[1] for fields in lines if fields[0] == "clocked")
if len(next_bits) != len(registers) or len(clocked_bits) != len(registers):
    finish(False, f"the reference trace holds {len(next_bits)} next states, not {len(registers)}")
next_state = dict(zip(registers, next_bits))
unknown_next = sum(bit not in "01" for bit in next_bits)
if unknown_next:
    failures.append(f"{unknown_next} registers of the reference have an unknown next state")
loaded = {register: str(state[register]) if register in state else before[held[register]] for register in registers}
with open(os.path.join(arguments.build, "capture.txt"), "w") as output:
    output.write("register\tloaded_qn\tnext_qn\tclocked\n")
    for register, clocked in zip(registers, clocked_bits):
        output.write(f"{register}\t{loaded[register]}\t{next_state[register]}\t{clocked}\n")
changed = sum(next_state[register] != loaded[register] for register in registers)
print(f"scan_shift: the reference clocks {clocked_bits.count('1')} of {len(registers)} registers in the capture, "
      f"and {changed} change state")
if not changed:
    failures.append("no register changes state in the capture, so it compares nothing")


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
    state_bits = states.get(chain, "")
    slots = {flop: index for index, flop in enumerate(probed[chain])}
    for position, flop in enumerate(chains[chain]):
        if flop not in slots:
            continue
        bit = state_bits[slots[flop]] if len(state_bits) == len(slots) else "x"
        if bit != str(pattern[chain][cycles - 1 - position] ^ ((position + 1) % 2)):
            wrong += 1
    if wrong:
        problems.append(f"chain {chain} has {wrong} flops whose state does not match their report position")
    failures.extend(problems)
    column = "ok" if received[length:] == expected else "wrong"
    print(f"{chain:5}  {length:5}  {column:6}  {unknown:7}  {wrong:11}  {'FAIL' if problems else 'pass'}")

# Check the captured state of every flop
# After k unload edges, scan_out shows the flop at position length - 1 - k, inverted k times.
print("chain  flops  unloaded wrong  probed wrong  unknown  result")
mismatches = []
for chain in range(CHAINS):
    length = lengths[chain]
    received = "".join(sample[CHAINS - 1 - chain] for sample in unloaded)
    probe = captured.get(chain, "")
    slots = {flop: index for index, flop in enumerate(probed[chain])}
    unload_wrong = probe_wrong = unknown = 0
    for position, flop in enumerate(chains[chain]):
        expected = next_state.get(register_of.get(flop), "x")
        sample = received[length - 1 - position]
        bit = sample if sample not in "01" else str(int(sample) ^ ((length - 1 - position) % 2))
        probe_bit = probe[slots[flop]] if flop in slots and len(probe) == len(slots) else "x"
        unknown += bit not in "01"
        if bit != expected:
            unload_wrong += 1
            mismatches.append(f"{flop} unloads QN {bit} on chain {chain} position {position}, "
                              f"the reference gives {expected}")
        probe_wrong += probe_bit != expected
    problems = []
    if unload_wrong:
        problems.append(f"chain {chain} unloads {unload_wrong} captured states that differ from the reference")
    if probe_wrong:
        problems.append(f"chain {chain} has {probe_wrong} flops whose captured state differs from the reference")
    failures.extend(problems)
    print(f"{chain:5}  {length:5}  {unload_wrong:14}  {probe_wrong:12}  {unknown:7}  {'FAIL' if problems else 'pass'}")
after = off_chain_states.get("after", "")
off_chain_wrong = [flop for index, flop in enumerate(off_chain) if after[index] != next_state[register_of[flop]]]
if off_chain_wrong:
    failures.append(f"{len(off_chain_wrong)} off-chain flops capture a state that differs from the reference, "
                    f"such as {off_chain_wrong[0]}")
print(f"scan_shift: {len(off_chain)} off-chain flops, {len(off_chain_wrong)} wrong after the capture")

# Verdict
for message in mismatches[:10]:
    print(f"  {message}")
for message in failures:
    print(f"FAIL {message}")
if failures:
    finish(False, f"{len(failures)} problems in the shift and capture through {CHAINS} chains")
finish(True, f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops shift {cycles} cycles as the report says, "
             f"and {len(routed_cells)} flops capture the next state of the synthesized netlist")
