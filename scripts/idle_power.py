#!/usr/bin/env python3
# Idle against workload power check

import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cell_models

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BENCH = ["tb/macros/fakeram7_2048x39.sv", "tb/macros/fakeram7_64x256.sv", "tb/aurichalcite_sr_tb.sv"]
WINDOWS = {"workload": ("power_start_ns", "power_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
SCOPE = "power_top.bench.dut"
TIME_LIMIT_S = 3600

parser = argparse.ArgumentParser()
parser.add_argument("database", help="placed or routed database")
parser.add_argument("--limit-pct", type=float, default=15.0, help="largest idle share of the workload power")
parser.add_argument("--build", default="build/scripts/idle_power")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--report-only", action="store_true", help="reuse the windows of the last run")
arguments = parser.parse_args()
os.chdir(ROOT)
build = os.path.abspath(arguments.build)
os.makedirs(build, exist_ok=True)


def finish(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} idle_power: {message}")
    sys.exit(0 if passed else 1)


def run(step, command, **options):
    print(f"idle_power: {step}")
    log_path = os.path.join(build, f"{step.split()[0]}.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S, **options)
    except (OSError, subprocess.TimeoutExpired) as error:
        finish(False, f"{step} did not finish: {error}")
    if result.returncode != 0:
        with open(log_path) as log:
            print("".join(log.readlines()[-20:]), end="")
        finish(False, f"{step} exited with {result.returncode}, log {log_path}")
    return log_path


if not os.path.exists(arguments.database):
    finish(False, f"no database {arguments.database}")
platform = os.environ.get("PLATFORM_DIR")
if not platform:
    finish(False, "PLATFORM_DIR is not set (run through make)")
environment = dict(os.environ, POWER_BUILD=build, POWER_DATABASE=os.path.abspath(arguments.database),
                   POWER_SCOPE=SCOPE.replace(".", "/"))
openroad = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit"]

# Cut a VCD to a window
# Values at the window start are written as the first change set, so activity counts only
# transitions inside the window.
def cut_vcd(source_path, target_path, start_ps, end_ps):
    values = {}
    in_window = False
    with open(source_path) as source, open(target_path, "w") as target:
        for line in source:
            target.write(line)
            if line.startswith("$enddefinitions"):
                break
        for line in source:
            if line.startswith("#"):
                time = int(line[1:])
                if not in_window and time >= start_ps:
                    in_window = True
                    target.write(f"#{start_ps}\n$dumpvars\n")
                    target.writelines(values.values())
                    target.write("$end\n")
                if time > end_ps:
                    target.write(f"#{end_ps}\n")
                    return
                if in_window and time > start_ps:
                    target.write(line)
                continue
            if line.startswith("$"):
                continue
            code = line.split()[-1] if line[0] in "bBrR" else line[1:].strip()
            if in_window:
                target.write(line)
            else:
                values[code] = line
        target.write(f"#{end_ps}\n")


if arguments.report_only:
    missing = [window for window in WINDOWS if not os.path.exists(os.path.join(build, f"{window}.vcd"))]
    if missing:
        finish(False, f"no activity of an earlier run for {', '.join(missing)}")
    print("idle_power: reusing the activity of the last run")
else:
    # Write the netlist of the database
    netlist = os.path.join(build, "netlist.v")
    with open(os.path.join(build, "write_netlist.tcl"), "w") as script:
        script.write(f"read_db {os.path.abspath(arguments.database)}\nwrite_verilog {netlist}\n")
    run("write_netlist", openroad + [os.path.join(build, "write_netlist.tcl")])

    # Build cell models from the TT libraries
    # Verilator does not take the UDPs of the kit models, so Yosys turns the Liberty functions into
    # plain Verilog. The clock gate has only a state table there and is modelled by hand.
    libraries = []
    for flavor in ("LVT", "SLVT", "RVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavor}_TT_nldm_2*.lib*"))
            if not found:
                finish(False, f"no TT library for {group} {flavor}")
            libraries.append(found[0])
    cells = os.path.join(build, "cells.v")
    reads = " ".join(f"read_liberty -ignore_miss_func -overwrite {library};" for library in libraries)
    run("cell_models from Liberty", ["yosys", "-q", "-p", f"{reads} write_verilog -noattr {cells}"])
    extra = os.path.join(build, "extra_cells.v")
    with open(extra, "w") as output:
        for flavor in cell_models.FLAVORS:
            output.write(f"module ICGx1_ASAP7_75t_{flavor} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enable_latched;\n"
                         "  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;\n"
                         "  assign GCLK = CLK & enable_latched;\n"
                         "endmodule\n\n")
        for name in cell_models.PHYSICAL_CELLS:
            output.write(f"module {name} ();\nendmodule\n\n")

    # Wrap the testbench so that the dump is taken from outside it
    top = os.path.join(build, "power_top.sv")
    with open(top, "w") as output:
        output.write("module power_top;\n"
                     "  aurichalcite_sr_tb bench ();\n"
                     "  initial begin\n"
                     "    $dumpfile(\"activity.vcd\");\n"
                     "    $dumpvars(1, bench.dut);\n"
                     "  end\n"
                     "endmodule\n")

    # Compile the gate-level bench
    run("verilate the gate-level bench",
        ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--timescale", "1ns/1ps", "--top-module", "power_top", "-I" + os.path.join(ROOT, "tb"), "-j", str(arguments.threads),
         "--build-jobs", str(arguments.threads), "-Mdir", os.path.join(build, "obj"), "-o", "sim",
         cells, extra, netlist] + BENCH + [top])


    # Run both windows
    simulator = os.path.join(build, "obj", "sim")
    for window, (start_name, end_name) in WINDOWS.items():
        folder = os.path.join(build, window)
        os.makedirs(folder, exist_ok=True)
        log_path = run(f"{window} simulation", [simulator, f"+test={window}", f"+cases={ROOT}/tests/cases"],
                       cwd=folder)
        with open(log_path) as log:
            text = log.read()
        figures = dict(re.findall(r"^FIGURE (\w+) ([-0-9.]+)", text, flags=re.M))
        if start_name not in figures or end_name not in figures:
            finish(False, f"the {window} run printed no window, log {log_path}")
        if not re.search(r"^BENCH PASS", text, flags=re.M):
            finish(False, f"the {window} run did not pass on the netlist, log {log_path}")
        start_ns, end_ns = float(figures[start_name]), float(figures[end_name])
        print(f"idle_power: {window} window {start_ns:.3f} to {end_ns:.3f} ns")
        dump = os.path.join(folder, "activity.vcd")
        if not os.path.exists(dump):
            finish(False, f"the {window} run wrote no {dump}")
        with open(dump) as source:
            header = "".join(source.readline() for _ in range(40))
        match = re.search(r"\$timescale\s+(\d+)\s*(ps|ns|fs)", header)
        scale = {"fs": 0.001, "ps": 1.0, "ns": 1000.0}[match.group(2)] * int(match.group(1)) if match else 1.0
        cut_vcd(dump, os.path.join(build, f"{window}.vcd"), int(start_ns * 1000 / scale), int(end_ns * 1000 / scale))
        os.remove(dump)

# Report power at TT
log_path = run("report_power at TT", openroad + ["scripts/idle_power.tcl"], env=environment)

# Require activity on every pin
# A pin that the VCD misses would fall back to the default activity and hide the gating.
with open(log_path) as log:
    unannotated = [int(count) for count in re.findall(r"^unannotated\s+(\d+)", log.read(), flags=re.M)]
if len(unannotated) != len(WINDOWS):
    finish(False, f"no activity annotation report, log {log_path}")
print(f"idle_power: pins without activity {', '.join(str(count) for count in unannotated)}")
if any(unannotated):
    finish(False, f"pins without simulated activity, log {log_path}")
power = {}
for window in WINDOWS:
    with open(os.path.join(build, f"power_{window}.txt")) as report:
        rows = {fields[0]: [float(value) for value in fields[1:5]] for fields in
                (line.split() for line in report) if len(fields) >= 6 and fields[0] in ("Macro", "Total")}
    if "Total" not in rows:
        finish(False, f"no power total for {window}")
    macro = rows.get("Macro", [0.0] * 4)[3]
    power[window] = rows["Total"][3] - macro
    print(f"idle_power: {window:8s} standard cells {power[window] * 1e3:.4f} mW "
          f"(total {rows['Total'][3] * 1e3:.4f} mW, macros {macro * 1e3:.4f} mW)")
if power["workload"] <= 0:
    finish(False, "the workload power is zero")
share = 100.0 * power["idle"] / power["workload"]
if share > arguments.limit_pct:
    finish(False, f"idle is {share:.1f}% of the workload standard-cell power, above {arguments.limit_pct:g}%")
finish(True, f"idle is {share:.1f}% of the workload standard-cell power, at most {arguments.limit_pct:g}%")
