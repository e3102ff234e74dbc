# Scan chain stitching by placement

import os
import re
import sys

import odb

stage_dir = os.environ["STAGE_DIR"]
reports = os.environ["REPORT_DIR"]
source = os.environ["INPUT"]
target = os.environ["OUTPUT"]
port_bits = [int(bit) for bit in os.environ["SCAN_PORTS"].split()]
lockup_rise = os.environ["LOCKUP_CELL"]
lockup_fall = lockup_rise.replace("DLL", "DHL")

SCAN_FLOP = re.compile(r"SDF([HL])x\d+_ASAP7_75t_\w+")
CLOCK_PASS = {
    re.compile(r"(BUF|HB\d|CKBUF)\w*_ASAP7_75t_\w+"): ("A", False),
    re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+"): ("A", True),
    re.compile(r"ICG\w*_ASAP7_75t_\w+"): ("CLK", False),
}
STRIPE_ROWS = (1, 2, 3, 4, 6, 8, 12, 16, 24)


def log(text):
    print(f"scan_stitch: {text}", flush=True)


def fail(text):
    print(f"scan_stitch: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


database = odb.dbDatabase.create()
odb.read_db(database, f"{stage_dir}/{source}.odb")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
row_height = min(row.getSite().getHeight() for row in block.getRows())

with open(f"{stage_dir}/1_synth.sync") as listing:
    synchronizers = {line.strip() for line in listing if line.strip()}


# Trace a clock pin back to the root of its tree, counting inversions
# Buffers, inverters and clock gates pass the clock; the first other driver
# (the test clock mux) or a port is the root.
roots = {}


def clock_root(iterm):
    inverted = False
    net = iterm.getNet()
    path = []
    while net is not None:
        if net.getName() in roots:
            root, parity = roots[net.getName()]
            inverted ^= parity
            break
        path.append((net.getName(), inverted))
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            root, parity = net.getName(), False
            break
        cell = drivers[0].getInst()
        passed = None
        for pattern, (pin, inverts) in CLOCK_PASS.items():
            if pattern.fullmatch(cell.getMaster().getName()):
                passed = (cell.findITerm(pin), inverts)
        if passed is None or passed[0].getNet() is None:
            root, parity = net.getName(), False
            break
        inverted ^= passed[1]
        net = passed[0].getNet()
    else:
        fail(f"{iterm.getInst().getName()} has no clock")
    for name, parity_here in path:
        roots[name] = (root, inverted ^ parity_here)
    return root, inverted


# Collect the scan flops by clock tree and edge
flops = sorted((inst for inst in block.getInsts() if SCAN_FLOP.fullmatch(inst.getMaster().getName())),
               key=lambda inst: inst.getName())
if not flops:
    fail("no scan flops")
listed = [inst.getName() for inst in flops if plain(inst.getName()) in synchronizers]
if listed:
    fail(f"synchronizer flops were made scan flops: {listed[:3]}")
domain_of = {}
falling = set()
for inst in flops:
    if not inst.isPlaced():
        fail(f"{inst.getName()} is not placed")
    root, inverted = clock_root(inst.findITerm("CLK"))
    edge_low = SCAN_FLOP.fullmatch(inst.getMaster().getName()).group(1) == "L"
    domain_of[inst.getName()] = root
    if edge_low != inverted:
        falling.add(inst.getName())
domains = {}
for inst in flops:
    domains.setdefault(domain_of[inst.getName()], []).append(inst)
for root, members in sorted(domains.items()):
    edges = sum(1 for inst in members if inst.getName() in falling)
    log(f"clock tree {root}: {len(members)} scan flops, {edges} on the falling edge")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def wire_length(order):
    points = [centre(inst) for inst in order]
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


# Order flops in horizontal stripes, alternating direction, from north to south
# The stripe height that gives the shortest wire is kept.
def serpentine(members):
    best = None
    top = max(centre(inst)[1] for inst in members)
    for rows in STRIPE_ROWS:
        height = rows * row_height

        def key(inst):
            x, y = centre(inst)
            stripe = (top - y) // height
            return (stripe, x if stripe % 2 == 0 else -x, inst.getName())

        order = sorted(members, key=key)
        length = wire_length(order)
        if best is None or length < best[0]:
            best = (length, rows, order)
    return best[2], best[1]


# Cut the trees' orders, joined end to end, into chains of equal length
# The smallest tree goes first, so a chain starts on it and crosses once into
# the next tree. Falling-edge flops lead each chain, so that every flop
# shifts once a cycle.
order = []
for root in sorted(domains, key=lambda root: (len(domains[root]), root)):
    members, rows = serpentine(domains[root])
    log(f"clock tree {root}: serpentine in stripes of {rows} rows, {wire_length(members) / dbu:.1f} um")
    order += members
chains = []
for index in range(len(port_bits)):
    piece = order[len(order) * index // len(port_bits):len(order) * (index + 1) // len(port_bits)]
    chains.append([inst for inst in piece if inst.getName() in falling] +
                  [inst for inst in piece if inst.getName() not in falling])


def output_net(iterm, name):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        iterm.connect(net)
    return net


# Stitch each chain from its scan_in bit to its scan_out bit
listing = []
removed_ties = 0
lockups = 0
for bit, chain in zip(port_bits, chains):
    scan_in = block.findBTerm(f"scan_in[{bit}]")
    scan_out = block.findBTerm(f"scan_out[{bit}]")
    if scan_in is None or scan_out is None:
        fail(f"no scan_in[{bit}] or scan_out[{bit}] port")
    net = scan_in.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_in[{bit}]")
        scan_in.connect(net)
    chain_lockups = 0
    previous = None
    for position, inst in enumerate(chain):
        # Hold the bit for half a cycle where the chain moves to another tree
        if previous is not None and domain_of[previous.getName()] != domain_of[inst.getName()] \
                and (previous.getName() in falling) == (inst.getName() in falling):
            master_name = lockup_fall if previous.getName() in falling else lockup_rise
            master = database.findMaster(master_name)
            if master is None:
                fail(f"no master {master_name}")
            latch = odb.dbInst_create(block, master, f"scan_lockup_{bit}_{chain_lockups}")
            latch.findITerm("D").connect(net)
            latch.findITerm("CLK").connect(previous.findITerm("CLK").getNet())
            (x1, y1), (x2, y2) = centre(previous), centre(inst)
            latch.setLocation((x1 + x2) // 2, (y1 + y2) // 2)
            latch.setPlacementStatus("PLACED")
            net = output_net(latch.findITerm("Q"), f"scan_lockup_net_{bit}_{chain_lockups}")
            chain_lockups += 1
        scan_input = inst.findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(net)
        net = output_net(inst.findITerm("QN"), f"scan_net_{bit}_{position}")
        previous = inst
    lockups += chain_lockups

    # Drive the port from the last flop in place of the tie
    port_net = scan_out.getNet()
    drivers = [term for term in port_net.getITerms() if term.isOutputSignal()] if port_net else []
    if len(drivers) != 1:
        fail(f"scan_out[{bit}] has {len(drivers)} drivers")
    driver = drivers[0].getInst()
    if driver.getMaster().getName().startswith("TIE"):
        scan_out.disconnect()
        scan_out.connect(net)
        odb.dbInst.destroy(driver)
        odb.dbNet.destroy(port_net)
        removed_ties += 1
    elif driver.findITerm("A") is not None and driver.getMaster().getName().startswith("BUF"):
        buffer_input = driver.findITerm("A")
        tie_net = buffer_input.getNet()
        buffer_input.disconnect()
        buffer_input.connect(net)
        tie_drivers = [term for term in tie_net.getITerms() if term.isOutputSignal()] if tie_net else []
        if tie_net is not None and len(list(tie_net.getITerms())) == 1 and tie_drivers \
                and tie_drivers[0].getInst().getMaster().getName().startswith("TIE"):
            odb.dbInst.destroy(tie_drivers[0].getInst())
            odb.dbNet.destroy(tie_net)
            removed_ties += 1
    else:
        fail(f"scan_out[{bit}] is driven by {driver.getName()} ({driver.getMaster().getName()})")

    roots_seen = []
    for inst in chain:
        if domain_of[inst.getName()] not in roots_seen:
            roots_seen.append(domain_of[inst.getName()])
    listing.append((bit, "+".join(roots_seen), len(chain), chain_lockups,
                    "yes" if len(chain) % 2 else "no", wire_length(chain) / dbu,
                    plain(chain[0].getName()), plain(chain[-1].getName())))

# Remove the scan-input ties that the chains replace
for inst in list(block.getInsts()):
    if not inst.getName().startswith("scan_tie_cell_"):
        continue
    outputs = [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
    if any(len(list(net.getITerms())) > 1 or net.getBTerms() for net in outputs):
        fail(f"{inst.getName()} still drives scan inputs")
    for net in outputs:
        odb.dbNet.destroy(net)
    odb.dbInst.destroy(inst)
    removed_ties += 1

# Buffer each scan port that the chains left bare
# The chains take the ports after buffer_ports has run, so a chain's end can
# meet its port with no buffer between.
buffer_master = database.findMaster(os.environ["MIN_BUFFER"].split()[0])
if buffer_master is None:
    fail(f"no master {os.environ['MIN_BUFFER']}")
core = block.getCoreArea()


def beside(bterm):
    box = bterm.getBBox()
    x = min(max((box.xMin() + box.xMax()) // 2, core.xMin()), core.xMax() - buffer_master.getWidth())
    y = min(max((box.yMin() + box.yMax()) // 2, core.yMin()), core.yMax() - buffer_master.getHeight())
    return x, y


def is_buffer(iterm):
    return iterm.getInst().getMaster().getName().startswith("BUF")


port_buffers = 0
for bit in port_bits:
    for direction in ("in", "out"):
        bterm = block.findBTerm(f"scan_{direction}[{bit}]")
        net = bterm.getNet()
        terms = list(net.getITerms())
        if direction == "in" and terms and all(is_buffer(term) for term in terms):
            continue
        if direction == "out" and len(terms) == 1 and is_buffer(terms[0]):
            continue
        buffer = odb.dbInst_create(block, buffer_master, f"scan_{direction}_buffer_{bit}")
        inner = odb.dbNet_create(block, f"scan_{direction}_buffered_{bit}")
        if direction == "in":
            for term in terms:
                term.disconnect()
                term.connect(inner)
            buffer.findITerm("A").connect(net)
            buffer.findITerm("Y").connect(inner)
        else:
            bterm.disconnect()
            bterm.connect(inner)
            buffer.findITerm("A").connect(net)
            buffer.findITerm("Y").connect(inner)
        buffer.setLocation(*beside(bterm))
        buffer.setPlacementStatus("PLACED")
        port_buffers += 1
log(f"{port_buffers} scan ports buffered")

# Write the chain listing
os.makedirs(reports, exist_ok=True)
with open(f"{reports}/scan_chains.rpt", "w") as report:
    report.write(f"# Scan chains of {block.getName()}, stitched after global placement\n")
    report.write("chain scan_in scan_out clock length lockups inverting wire_um first last\n")
    for bit, roots_text, length, chain_lockups, inverting, wire, first, last in listing:
        report.write(f"{bit} scan_in[{bit}] scan_out[{bit}] {roots_text} {length} {chain_lockups} "
                     f"{inverting} {wire:.1f} {first} {last}\n")
        log(f"chain {bit}: {length} flops on {roots_text}, {chain_lockups} lockups, {wire:.1f} um, "
            f"{first} to {last}")
log(f"{len(chains)} chains, lengths {' '.join(str(len(chain)) for chain in chains)}, "
    f"{sum(len(chain) for chain in chains)} flops, {lockups} lockup latches, {removed_ties} ties removed")
odb.write_db(database, f"{stage_dir}/{target}.odb")
