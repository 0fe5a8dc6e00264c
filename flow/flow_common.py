# Shared helpers for the OpenDB stages

import os
import re
import sys

import odb
from openroad import Design, Tech


def setting(name, kind=str):
    if name not in os.environ:
        sys.exit(f"setting {name} is missing from the environment (run the stage from make)")
    return kind(os.environ[name])


def build_path(*names):
    return os.path.join(setting("FLOW_BUILD"), *names)


def read_views(read_libraries=False):
    tech = Tech()
    tech.readLef(setting("TECH_LEF"))
    for lef in setting("CELL_LEFS").split():
        tech.readLef(lef)
    if read_libraries:
        for lib in setting("LIBS_SS").split():
            tech.readLiberty(lib)
    return tech


def load_design(odb_path, read_libraries=False):
    tech = read_views(read_libraries)
    design = Design(tech)
    design.readDb(odb_path)
    return tech, design


def to_um(design, value):
    return value / design.getBlock().getDbUnitsPerMicron()


def to_dbu(design, value):
    return int(round(value * design.getBlock().getDbUnitsPerMicron()))


def snap(value, grid):
    return round(value / grid) * grid


def snap_down(value, grid):
    return int(value / grid + 1e-9) * grid


def instances_of(block, master_name):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master_name),
                  key=lambda inst: inst.getName())


def leaf_store_index(inst):
    match = re.search(r"u_leaf_store_(\d+)", inst.getName())
    if not match:
        match = re.search(r"\\?\[(\d+)\\?\]", inst.getName())
    if not match:
        sys.exit(f"cannot tell the tree of leaf store {inst.getName()}")
    return int(match.group(1))


def line_buffer_index(inst):
    match = re.search(r"u_line_buffer_(\d+)", inst.getName())
    if not match:
        sys.exit(f"cannot tell line buffer {inst.getName()} apart")
    return int(match.group(1))


def pin_side(design, inst):
    """Edge of the placed macro that carries its signal pins."""
    box = inst.getBBox()
    centers = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        centers.append(((shape.xMin() + shape.xMax()) / 2, (shape.yMin() + shape.yMax()) / 2))
    if not centers:
        return None
    x = sum(center[0] for center in centers) / len(centers)
    y = sum(center[1] for center in centers) / len(centers)
    distances = {
        "west": x - box.xMin(),
        "east": box.xMax() - x,
        "south": y - box.yMin(),
        "north": box.yMax() - y,
    }
    return min(distances, key=distances.get)


def set_property(block, name, value):
    old = odb.dbDoubleProperty_find(block, name)
    if old:
        old.setValue(float(value))
    else:
        odb.dbDoubleProperty_create(block, name, float(value))


def get_property(block, name):
    found = odb.dbDoubleProperty_find(block, name)
    return found.getValue() if found else None


def master_area_um2(design, master):
    scale = design.getBlock().getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / (scale * scale)
