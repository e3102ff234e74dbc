# Scan flop replacement

import os
import re
import sys

import odb

stage_dir = os.environ["STAGE_DIR"]
source = os.environ.get("INPUT", "3_pdn")
target = os.environ.get("OUTPUT", "4_scan")
database = odb.dbDatabase.create()
odb.read_db(database, f"{stage_dir}/{source}.odb")
block = database.getChip().getBlock()


def fail(message):
    print(f"scan: {message}", file=sys.stderr)
    sys.exit(1)


def master(name):
    found = database.findMaster(name)
    if found is None:
        fail(f"no master {name}")
    return found


# Plain flops and their scan twins, by drive strength and threshold voltage
twins = {
    re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)"): "SDFHx{}_ASAP7_75t_{}",
    re.compile(r"DFFLQNx(\d)_ASAP7_75t_(\w+)"): "SDFLx{}_ASAP7_75t_{}",
}
sequential = re.compile(r"(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+")

# Leave the synchronizer stages that synthesis listed
with open(f"{stage_dir}/1_synth.sync") as listing:
    synchronizers = {line.strip() for line in listing if line.strip()}


# Compare names as written in the netlist, without the database's escapes
def plain(inst):
    return inst.getName().replace("\\", "")


present = {plain(inst) for inst in block.getInsts()}
missing = sorted(synchronizers - present)
if missing:
    fail(f"synchronizer flops not in the netlist: {missing[:5]}")

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    fail("no scan_en port")
scan_enable = scan_enable.getNet()

tie_cell, tie_pin = os.environ["TIELO_CELL"].split()
tie_master = master(tie_cell)

# Swap each other flop for its scan twin under the same name
swapped = {}
kept = 0
tie_net = None
flops = sorted((inst for inst in block.getInsts() if sequential.fullmatch(inst.getMaster().getName())),
               key=lambda inst: inst.getName())
for inst in flops:
    name = inst.getName()
    if plain(inst) in synchronizers:
        kept += 1
        continue
    old = inst.getMaster().getName()
    twin = None
    for pattern, template in twins.items():
        match = pattern.fullmatch(old)
        if match:
            twin = master(template.format(*match.groups()))
    if twin is None:
        fail(f"{name} ({old}) has no scan twin")

    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    odb.dbInst.destroy(inst)
    replacement = odb.dbInst_create(block, twin, name)
    for pin, net in connections.items():
        if net is not None:
            replacement.findITerm(pin).connect(net)
    replacement.findITerm("SE").connect(scan_enable)

    # Tie scan inputs low in groups of 16 neighbours by name until the chains are stitched
    replaced = sum(swapped.values())
    if replaced % 16 == 0:
        tie = odb.dbInst_create(block, tie_master, f"scan_tie_cell_{replaced // 16}")
        tie_net = odb.dbNet_create(block, f"scan_tie_net_{replaced // 16}")
        tie.findITerm(tie_pin).connect(tie_net)
    replacement.findITerm("SI").connect(tie_net)
    swapped[twin.getName()] = swapped.get(twin.getName(), 0) + 1

for name, count in sorted(swapped.items()):
    print(f"scan: {count} flops now {name}")
print(f"scan: {sum(swapped.values())} flops replaced, {kept} synchronizer flops left plain")
if kept != len(synchronizers):
    fail(f"{len(synchronizers) - kept} listed synchronizer flops are not flops")

odb.write_db(database, f"{stage_dir}/{target}.odb")
