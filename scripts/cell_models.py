# Standard-cell simulation models

import glob
import os
import re

FLAVORS = ("R", "L", "SL")
PHYSICAL_CELLS = [f"{name}_ASAP7_75t_{flavor}" for name in ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2",
                                                             "DECAPx4", "DECAPx6", "DECAPx10")
                  for flavor in FLAVORS]


def kit_models():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    models = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_TT_*.v")))
    if not models:
        raise FileNotFoundError(f"no standard-cell models under {platform}/verilog/stdcell")
    return models


def flavor_models(build_dir):
    """Return the RVT models as they lie plus LVT and SLVT copies written to build_dir.

    The kit ships Verilog for RVT only. The other flavors share its logic, so their copies only
    rename the cells. The primitives are defined once, behind the guards of the kit files.
    """
    models = kit_models()
    os.makedirs(build_dir, exist_ok=True)
    written = []
    for flavor in FLAVORS[1:]:
        for model in models:
            with open(model) as source:
                text = source.read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            target = os.path.join(build_dir, os.path.basename(model).replace("_RVT_", f"_{flavor}VT_"))
            with open(target, "w") as output:
                output.write(text)
            written.append(target)
    # Taps and fill have no logic and no Verilog in the kit.
    physical = os.path.join(build_dir, "physical_cells.v")
    with open(physical, "w") as output:
        for name in PHYSICAL_CELLS:
            output.write(f"module {name} ();\nendmodule\n\n")
    return models + written + [physical]
