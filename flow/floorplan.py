# Floorplan

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from openroad import Design

import flow_common as flow

LINE_BUFFER = "fakeram7_2048x39"
LEAF_STORE = "fakeram7_64x256"
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Macro origins on this grid put their M4 pins on M4 tracks and keep rows aligned.
MACRO_GRID = 2.16
M4_TRACK = (0.012, 0.048)
M5_TRACK = (0.012, 0.048)

PIN_GROUPS = {
    "west": ["vin_valid", "vin_sof", "vin_eol", ("vin_luma", 10)],
    "east": ["dout_valid", "dout_sof", "dout_eol", ("dout_detail", 44)],
    "north": ["pclk", "presetn", "psel", "penable", "pwrite", ("paddr", 16), ("pwdata", 32),
              ("pstrb", 4), ("pprot", 3), ("prdata", 32), "pready", "pslverr"],
    "south": ["clk", "rst_n", "test_mode", "scan_en", ("scan_in", 8), ("scan_out", 8)],
}


def expand(group):
    names = []
    for item in group:
        if isinstance(item, tuple):
            names.extend(f"{item[0]}[{bit}]" for bit in range(item[1]))
        else:
            names.append(item)
    return names


def on_track(value, track):
    offset, pitch = track
    return offset + round((value - offset) / pitch) * pitch


tech = flow.read_views()
design = Design(tech)
# Timing views are not needed to size the floorplan.
design.evalTclString("suppress_message ORD 2011")
design.readVerilog(flow.build_path("1_synth.v"))
design.link(flow.setting("DESIGN"))
block = design.getBlock()
tcl = design.evalTclString

# Measure the synthesized area
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    area = flow.master_area_um2(design, inst.getMaster())
    if inst.getMaster().isBlock():
        macro_area += area
    else:
        cell_area += area
utilization = flow.setting("CORE_UTILIZATION", float)
aspect = flow.setting("CORE_ASPECT", float)
core_area = (cell_area + macro_area) / utilization
print(f"cell area {cell_area:.1f} um2, macro area {macro_area:.1f} um2, core target {core_area:.1f} um2")

# Size the outline
line_buffers = flow.instances_of(block, LINE_BUFFER)
leaf_stores = flow.instances_of(block, LEAF_STORE)
if len(line_buffers) != 2 or not leaf_stores:
    sys.exit(f"expected two {LINE_BUFFER} and one {LEAF_STORE} a tree, found {len(line_buffers)} and {len(leaf_stores)}")
halo = flow.setting("MACRO_HALO_UM", float)
line_buffer_height = flow.to_um(design, line_buffers[0].getMaster().getHeight())
line_buffer_width = flow.to_um(design, line_buffers[0].getMaster().getWidth())
leaf_width = flow.to_um(design, leaf_stores[0].getMaster().getWidth())
leaf_height = flow.to_um(design, leaf_stores[0].getMaster().getHeight())

core_width = flow.snap(math.sqrt(core_area / aspect), SITE_WIDTH)
core_height = flow.snap(core_area / core_width, 2 * ROW_HEIGHT)
shortest = line_buffer_height + 2 * halo + 2 * MACRO_GRID
if core_height < shortest:
    core_height = flow.snap(shortest + ROW_HEIGHT, 2 * ROW_HEIGHT)
    core_width = flow.snap(core_area / core_height, SITE_WIDTH)
margin = flow.setting("CORE_MARGIN_UM", float)
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
print(f"core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")

dbu = lambda value: flow.to_dbu(design, value)
tcl(f"initialize_floorplan -site {flow.setting('SITE')} "
    f"-die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}}}")
tcl(f"source {flow.setting('PLATFORM_DIR')}/openRoad/make_tracks.tcl")

# Place the line buffers
# Line buffer 0 faces the west channel, and line buffer 1 stands back to back with it facing east.
core_x0 = margin
core_y0 = margin
core_x1 = margin + core_width
core_y1 = margin + core_height
channel = flow.setting("WEST_CHANNEL_UM", float)
column_y = flow.snap(core_y0 + (core_height - line_buffer_height) / 2, MACRO_GRID)
column_x = math.ceil((core_x0 + channel) / MACRO_GRID - 1e-9) * MACRO_GRID
placements = {}
for inst in line_buffers:
    index = flow.line_buffer_index(inst)
    x = column_x + index * line_buffer_width
    placements[inst.getName()] = (inst, x, column_y, "R0" if index == 0 else "MY")

# Place the leaf stores
# Each tree band holds its leaf store, mirrored so that its pins face the regressor to the east.
trees = len(leaf_stores)
band_height = core_height / trees
leaf_x = flow.snap(core_x0 + flow.setting("LEAF_STORE_X_FRACTION", float) * core_width, MACRO_GRID)
if leaf_x + leaf_width + halo > core_x1:
    sys.exit("the leaf stores do not fit inside the core")
for inst in leaf_stores:
    tree = flow.leaf_store_index(inst)
    band_center = core_y1 - (tree + 0.5) * band_height
    y = flow.snap_down(band_center - leaf_height / 2, MACRO_GRID)
    placements[inst.getName()] = (inst, leaf_x, y, "MY")

for name, (inst, x, y, orient) in placements.items():
    inst.setOrient(orient)
    inst.setLocation(dbu(x), dbu(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"placed {name} at ({flow.to_um(design, box.xMin()):.3f}, {flow.to_um(design, box.yMin()):.3f}) "
          f"{orient}, pins {flow.pin_side(design, inst)}")

# Cut rows around the macros and insert taps
tcl(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")
tcl(f"tapcell -distance 25 -tapcell_master {flow.setting('TAP_CELL')} -endcap_master {flow.setting('TAP_CELL')} "
    f"-halo_width_x {halo} -halo_width_y {halo}")

# Place the pins by edge and bit
pitch = flow.setting("PIN_PITCH_UM", float)
pin_length = 0.24
for side, group in PIN_GROUPS.items():
    names = expand(group)
    vertical_edge = side in ("west", "east")
    span = (core_y0, core_y1) if vertical_edge else (core_x0, core_x1)
    start = (span[0] + span[1]) / 2 - pitch * (len(names) - 1) / 2
    for position, name in enumerate(names):
        if block.findBTerm(name) is None:
            sys.exit(f"port {name} is missing from the netlist")
        along = start + position * pitch
        if vertical_edge:
            x = pin_length / 2 if side == "west" else die_width - pin_length / 2
            y = on_track(along, M4_TRACK)
            tcl(f"place_pin -pin_name {{{name}}} -layer M4 -location {{{x:.3f} {y:.3f}}} "
                f"-pin_size {{{pin_length} 0.024}} -force_to_die_boundary")
        else:
            x = on_track(along, M5_TRACK)
            y = pin_length / 2 if side == "south" else die_height - pin_length / 2
            tcl(f"place_pin -pin_name {{{name}}} -layer M5 -location {{{x:.3f} {y:.3f}}} "
                f"-pin_size {{0.024 {pin_length}}} -force_to_die_boundary")
unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
if unplaced:
    sys.exit(f"ports left without a pin: {' '.join(unplaced)}")

# Record the floorplan figures
flow.set_property(block, "flow_cell_area_um2", cell_area)
flow.set_property(block, "flow_macro_area_um2", macro_area)
flow.set_property(block, "flow_core_area_um2", core_width * core_height)
flow.set_property(block, "flow_floorplan_utilization", (cell_area + macro_area) / (core_width * core_height))
with open(flow.build_path("reports", "floorplan.txt"), "w") as report:
    report.write(f"die_um {die_width:.3f} {die_height:.3f}\n")
    report.write(f"core_um {core_width:.3f} {core_height:.3f}\n")
    report.write(f"cell_area_um2 {cell_area:.1f}\nmacro_area_um2 {macro_area:.1f}\n")
    report.write(f"utilization {(cell_area + macro_area) / (core_width * core_height):.4f}\n")
    for name, (inst, x, y, orient) in placements.items():
        report.write(f"macro {name} {x:.3f} {y:.3f} {orient}\n")

design.writeDb(flow.build_path("2_floorplan.odb"))
