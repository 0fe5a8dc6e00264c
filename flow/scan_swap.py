# Scan flop swap

import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb

import flow_common as flow

tech, design = flow.load_design(flow.build_path("3_pdn.odb"))
block = design.getBlock()
db = design.getDb()

scan_enable = block.findBTerm("scan_en").getNet()
plain = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(SL|L|R)$")
scan_base = re.sub(r"x\d_ASAP7_75t_\w+$", "", flow.setting("SCAN_CELL"))
excluded = flow.setting("SCAN_EXCLUDE").split()

# Swap every plain flop for its scan twin
# DFFHQN and SDFH share D, CLK and QN, so the swap keeps every functional connection. Flops with an
# asynchronous reset have no scan twin and stay as they are, off the chains. The reset synchronizers'
# plain stages stay off the chains too, since test mode bypasses them.
swapped = 0
kept = {}
for inst in list(block.getInsts()):
    master_name = inst.getMaster().getName()
    match = plain.match(master_name)
    if not match or any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded):
        if re.match(r"(DFF|ASYNC)", master_name):
            kept[master_name] = kept.get(master_name, 0) + 1
        continue
    scan_name = f"{scan_base}x{match.group(1)}_ASAP7_75t_{match.group(2)}"
    scan_master = db.findMaster(scan_name)
    if scan_master is None:
        sys.exit(f"scan cell {scan_name} is missing from the libraries")
    name = inst.getName()
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    location = inst.getLocation()
    orient = inst.getOrient()
    inst.rename(name + "__plain")
    scan = odb.dbInst_create(block, scan_master, name)
    for pin, net in connections.items():
        if net is not None and pin not in ("VDD", "VSS"):
            scan.findITerm(pin).connect(net)
    scan.setOrient(orient)
    scan.setLocation(*location)
    odb.dbInst_destroy(inst)

    # Tie SE to scan_en and loop QN back into SI until the chains are stitched.
    scan.findITerm("SE").connect(scan_enable)
    output = scan.findITerm("QN").getNet()
    if output is None:
        output = odb.dbNet_create(block, name + "__qn")
        scan.findITerm("QN").connect(output)
    scan.findITerm("SI").connect(output)
    swapped += 1

design.evalTclString("global_connect")
print(f"swapped {swapped} flops to {scan_base}")
for master_name, count in sorted(kept.items()):
    print(f"kept {count} {master_name} off the chains")
with open(flow.build_path("reports", "scan_swap.txt"), "w") as report:
    report.write(f"scan_flops {swapped}\n")
    for master_name, count in sorted(kept.items()):
        report.write(f"plain {master_name} {count}\n")

design.writeDb(flow.build_path("4_1_scan.odb"))
