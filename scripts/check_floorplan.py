# Floorplan and scan target check

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

import odb

import flow_common as flow

PIN_GROUPS = {
    "west": ["vin_valid", "vin_sof", "vin_eol", "vin_luma"],
    "east": ["dout_valid", "dout_sof", "dout_eol", "dout_detail"],
    "north": ["pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "pprot",
              "prdata", "pready", "pslverr"],
    "south": ["clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"],
}
MACRO_PIN_SIDES = {"line_buffer_0": "west", "line_buffer_1": "east", "leaf_store": "east"}
TOP_SIGNAL_LAYER = "M7"
CHAINS = 8
UTILIZATION_TOLERANCE = 0.02
SHORTEST_WEST_CHANNEL_UM = 15.0

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--fault", help="case file with edits that the check must catch")
arguments = parser.parse_args()

tech, design = flow.load_design(arguments.database)
block = design.getBlock()
um = lambda value: flow.to_um(design, value)
settings = {name: os.environ.get(name, "") for name in
            ("CORE_UTILIZATION", "MACRO_HALO_UM", "SIGNAL_LAYERS", "WEST_CHANNEL_UM")}
failures = {}
skipped = []


def fail(check, message):
    failures.setdefault(check, []).append(message)


def macro_role(inst):
    name = inst.getName()
    if "u_line_buffer_0" in name:
        return "line_buffer_0"
    if "u_line_buffer_1" in name:
        return "line_buffer_1"
    return "leaf_store"


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def port_bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def pin_centre(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def nearest_edge(x, y, die):
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distances, key=distances.get)


def on_tracks(centre, grid):
    return centre in set(grid)


# Apply a fault case
if arguments.fault:
    with open(arguments.fault) as case_file:
        case = json.load(case_file)
    print(f"applying fault case {arguments.fault}: {case['description']}")
    settings.update(case.get("settings", {}))
    for edit in case.get("edits", []):
        if "macro" in edit:
            kind, index = edit["macro"].rsplit("_", 1)
            master = "fakeram7_2048x39" if kind == "line_buffer" else "fakeram7_64x256"
            number = flow.line_buffer_index if kind == "line_buffer" else flow.leaf_store_index
            inst = next(inst for inst in flow.instances_of(block, master) if number(inst) == int(index))
            x, y = inst.getLocation()
            dx, dy = (flow.to_dbu(design, value) for value in edit.get("move_um", (0, 0)))
            status = inst.getPlacementStatus()
            inst.setPlacementStatus("PLACED")
            inst.setOrient(edit.get("orient", inst.getOrient()))
            inst.setLocation(x + dx, y + dy)
            inst.setPlacementStatus(status)
        elif "port" in edit:
            bterm = block.findBTerm(edit["port"])
            for bpin in bterm.getBPins():
                box = bpin.getBoxes()[0]
                layer = box.getTechLayer()
                width = box.xMax() - box.xMin()
                height = box.yMax() - box.yMin()
                odb.dbBox_destroy(box)
                die = block.getDieArea()
                odb.dbBox_create(bpin, layer, die.xMax() - width, box.yMin(), die.xMax(), box.yMin() + height)
        elif "property" in edit:
            flow.set_property(block, edit["property"], edit["value"])

# Utilization at the floorplan
target = float(settings["CORE_UTILIZATION"])
measured = flow.get_property(block, "flow_floorplan_utilization")
core = block.getCoreArea()
if measured is None:
    fail("utilization", "the database carries no floorplan utilization")
elif abs(measured - target) > UTILIZATION_TOLERANCE:
    fail("utilization", f"floorplan utilization {measured:.3f} is not within {UTILIZATION_TOLERANCE} of {target}")
else:
    print(f"utilization at floorplan {measured:.3f} (target {target})")
height = um(core.yMax() - core.yMin())
width = um(core.xMax() - core.xMin())
print(f"core {width:.2f} x {height:.2f} um, height over width {height / width:.2f}")

# Macros: placement, grid, orientation and keep-outs
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
grid = tech.getTech().getManufacturingGrid() if tech.getTech().hasManufacturingGrid() else 1
halo = flow.to_dbu(design, float(settings["MACRO_HALO_UM"]))
rows = list(block.getRows())
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail("macro_placement", f"{name} is not fixed ({inst.getPlacementStatus()})")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail("macro_placement", f"{name} lies outside the core")
    if box.xMin() % grid or box.yMin() % grid:
        fail("macro_grid", f"{name} is off the manufacturing grid")
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                track_grid = block.findTrackGrid(layer)
                shape = iterm.getBBox()
                if layer.getDirection() == "HORIZONTAL":
                    centre, tracks = (shape.yMin() + shape.yMax()) // 2, track_grid.getGridY()
                else:
                    centre, tracks = (shape.xMin() + shape.xMax()) // 2, track_grid.getGridX()
                if not on_tracks(centre, tracks):
                    fail("macro_grid", f"{name}/{iterm.getMTerm().getName()} is off the {layer.getName()} tracks")
                break
            break
    side = flow.pin_side(design, inst)
    role = macro_role(inst)
    if side != MACRO_PIN_SIDES[role]:
        fail("macro_orientation", f"{name} ({inst.getOrient()}) has its pins {side}, not {MACRO_PIN_SIDES[role]}")
    for row in rows:
        row_box = row.getBBox()
        if (row_box.xMin() < box.xMax() + halo and box.xMin() - halo < row_box.xMax()
                and row_box.yMin() < box.yMax() + halo and box.yMin() - halo < row_box.yMax()):
            fail("halo", f"row {row.getName()} enters the keep-out of {name}")
            break
    if role == "line_buffer_0":
        channel = um(box.xMin() - core.xMin())
        if channel < SHORTEST_WEST_CHANNEL_UM:
            fail("west_channel", f"the channel west of {name} is {channel:.2f} um")
        else:
            print(f"west channel {channel:.2f} um")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            fail("macro_placement", f"{first.getName()} overlaps {second.getName()}")
print(f"checked {len(macros)} macros")

# Pins: side and bit order
die = block.getDieArea()
expected_side = {base: side for side, bases in PIN_GROUPS.items() for base in bases}
placed = {side: [] for side in PIN_GROUPS}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    base = port_base(name)
    if base not in expected_side:
        fail("pin_sides", f"port {name} belongs to no pin group")
        continue
    if not bterm.getBPins():
        fail("pin_sides", f"port {name} has no pin")
        continue
    x, y = pin_centre(bterm)
    side = nearest_edge(x, y, die)
    if side != expected_side[base]:
        fail("pin_sides", f"port {name} is on the {side} edge, not {expected_side[base]}")
    else:
        along = y if side in ("west", "east") else x
        placed[side].append((PIN_GROUPS[side].index(base), port_bit(name), along, name))
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > tech.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel():
                fail("routing_layers", f"port {name} has a pin on {box.getTechLayer().getName()}")
for side, pins in placed.items():
    pins.sort()
    for before, after in zip(pins, pins[1:]):
        if after[2] <= before[2]:
            fail("pin_order", f"{after[3]} does not follow {before[3]} along the {side} edge")
print(f"checked {sum(len(pins) for pins in placed.values())} pins")

# Routing layers
layers = settings["SIGNAL_LAYERS"]
top = layers.split("-")[-1] if layers else ""
top_layer = tech.getTech().findLayer(top) if top else None
if top_layer is None:
    fail("routing_layers", f"the flow setting SIGNAL_LAYERS ({layers!r}) names no top layer")
elif top_layer.getRoutingLevel() > tech.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel():
    fail("routing_layers", f"signals may route up to {top}, above {TOP_SIGNAL_LAYER}")
top_level = tech.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
decoder = odb.dbWireDecoder()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder.begin(net.getWire())
    step = decoder.next()
    while step != odb.dbWireDecoder.END_DECODE:
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            if decoder.getLayer().getRoutingLevel() > top_level:
                fail("routing_layers", f"net {net.getName()} is routed on {decoder.getLayer().getName()}")
                break
        step = decoder.next()

# Scan chains
scan_in = [block.findBTerm(f"scan_in[{index}]") for index in range(CHAINS)]
stitched = [bterm for bterm in scan_in if bterm and bterm.getNet()
            and any(iterm.getMTerm().getName() == "SI" for iterm in bterm.getNet().getITerms())]
if not stitched:
    skipped.append("scan_chains: the chains are not stitched yet")
else:
    lengths = []
    for index in range(CHAINS):
        net = scan_in[index].getNet() if scan_in[index] else None
        length = 0
        seen = set()
        while net is not None:
            sinks = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
            if not sinks:
                break
            flop = sinks[0].getInst()
            if flop.getId() in seen:
                fail("scan_chains", f"chain {index} loops at {flop.getName()}")
                break
            seen.add(flop.getId())
            length += 1
            output = flop.findITerm("QN")
            net = output.getNet() if output else None
        ends = net is not None and any(bterm.getName() == f"scan_out[{index}]" for bterm in net.getBTerms())
        if not ends:
            fail("scan_chains", f"chain {index} does not end at scan_out[{index}]")
        lengths.append(length)
    if max(lengths) - min(lengths) > 1:
        fail("scan_chains", f"chain lengths {lengths} differ by more than one")
    print(f"scan chains {lengths}")

# Verdict
for message in skipped:
    print(f"SKIP {message}")
for check, messages in sorted(failures.items()):
    for message in messages[:10]:
        print(f"FAIL {check}: {message}")
    if len(messages) > 10:
        print(f"FAIL {check}: {len(messages) - 10} more")
if arguments.fault:
    expected = set(case["expect"])
    if set(failures) == expected:
        print(f"fault case caught: {', '.join(sorted(expected))}")
        sys.exit(0)
    print(f"fault case not caught as expected: failed {sorted(failures)}, expected {sorted(expected)}")
    sys.exit(1)
if failures:
    print(f"floorplan check failed: {len(failures)} of the checks")
    sys.exit(1)
print("floorplan check passed")
