# Scan chain tracing on a placed database

import re

SCAN_FLOP = re.compile(r"SDF([HL])x\d+_ASAP7_75t_\w+")
LATCH = re.compile(r"(D[HL]L)x\d+_ASAP7_75t_\w+")
BUFFER = re.compile(r"(BUF|HB\d|CKBUF)\w*_ASAP7_75t_\w+")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+")


def plain(name):
    return name.replace("\\", "")


# Read a chain listing written by the stitching stage
def read_listing(path):
    chains = {}
    with open(path) as listing:
        header = None
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            row = dict(zip(header, fields))
            chains[int(row["chain"])] = row
    if header is None or not chains:
        raise ValueError(f"{path}: no chains listed")
    return chains


# Find the root of a clock pin's tree and whether the clock reaches it inverted
def clock_root(iterm, cache):
    inverted = False
    net = iterm.getNet()
    visited = []
    root = None
    while net is not None and root is None:
        if net.getName() in cache:
            root, parity = cache[net.getName()]
            inverted ^= parity
            break
        visited.append((net.getName(), inverted))
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            root = net.getName()
            break
        cell = drivers[0].getInst()
        master = cell.getMaster().getName()
        if BUFFER.fullmatch(master) or INVERTER.fullmatch(master):
            upstream = cell.findITerm("A")
            inverted ^= bool(INVERTER.fullmatch(master))
        elif CLOCK_GATE.fullmatch(master):
            upstream = cell.findITerm("CLK")
        else:
            root = net.getName()
            break
        net = upstream.getNet()
    if root is None:
        return None, False
    for name, parity in visited:
        cache[name] = (root, inverted ^ parity)
    return root, inverted


# List the chain elements that a net reaches through buffers and inverters
# Each is (kind, object, inversions): a scan flop's SI, a latch's D, a block's
# scan input or a scan output port.
def next_elements(net):
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inversions = queue.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm, inversions))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            cell = iterm.getInst()
            master = cell.getMaster()
            pin = iterm.getMTerm().getName()
            if master.isBlock():
                if pin.startswith("scan_in"):
                    found.append(("block", iterm, inversions))
            elif SCAN_FLOP.fullmatch(master.getName()) and pin == "SI":
                found.append(("flop", cell, inversions))
            elif LATCH.fullmatch(master.getName()) and pin == "D":
                found.append(("lockup", cell, inversions))
            elif BUFFER.fullmatch(master.getName()) or INVERTER.fullmatch(master.getName()):
                output = [term for term in cell.getITerms() if term.isOutputSignal()]
                inverts = 1 if INVERTER.fullmatch(master.getName()) else 0
                queue.extend((term.getNet(), inversions + inverts) for term in output)
    return found


# Follow one chain from a net to the port or block pin where it ends
def follow(net, limit):
    elements = []
    inversions = 0
    while len(elements) <= limit:
        found = next_elements(net)
        if len(found) != 1:
            after = plain(elements[-1].getName()) if elements else "the scan input"
            names = [plain(item.getName()) if kind != "block" else
                     f"{item.getInst().getName()}/{item.getMTerm().getName()}" for kind, item, _ in found]
            return elements, inversions, None, f"{len(found)} next elements after {after} {names[:3]}"
        kind, item, inverts = found[0]
        inversions += inverts
        if kind in ("port", "block"):
            return elements, inversions, (kind, item), None
        elements.append(item)
        if kind == "flop":
            inversions += 1
            net = item.findITerm("QN").getNet()
        else:
            net = item.findITerm("Q").getNet()
    return elements, inversions, None, f"more than {limit} elements, a loop"


# Check a level's own chains against its listing
def check_chains(block, bits, listing, synchronizers, check):
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.fullmatch(inst.getMaster().getName())]
    latches = [inst for inst in block.getInsts() if LATCH.fullmatch(inst.getMaster().getName())]
    cache = {}
    root_of = {}
    falling = set()
    for inst in flops:
        root, inverted = clock_root(inst.findITerm("CLK"), cache)
        root_of[inst.getName()] = root
        if (SCAN_FLOP.fullmatch(inst.getMaster().getName()).group(1) == "L") != inverted:
            falling.add(inst.getName())
    unclocked = [inst.getName() for inst in flops if root_of[inst.getName()] is None]
    check("scan clocks", flops and not unclocked,
          f"{len(flops)} scan flops on {len(set(root_of.values()))} clock trees, {len(unclocked)} unclocked {unclocked[:3]}")

    check("chain listing", sorted(listing) == sorted(bits),
          f"listed chains {sorted(listing)}, scan ports {bits}")
    on_chain = {}
    latches_on_chain = set()
    for bit in bits:
        scan_in = block.findBTerm(f"scan_in[{bit}]")
        if scan_in is None or scan_in.getNet() is None:
            check(f"chain {bit}", False, f"scan_in[{bit}] missing or unconnected")
            continue
        elements, inversions, end, error = follow(scan_in.getNet(), len(flops) + len(latches))
        chain = [inst for inst in elements if SCAN_FLOP.fullmatch(inst.getMaster().getName())]
        latches_on_chain.update(inst.getName() for inst in elements if inst not in chain)
        for inst in chain:
            on_chain.setdefault(inst.getName(), []).append(bit)
        end_name = end[1].getName() if end and end[0] == "port" else None
        check(f"chain {bit} path", error is None and end_name == f"scan_out[{bit}]",
              error or f"scan_in[{bit}] to {end_name}, {len(chain)} flops")
        if error is not None:
            continue

        row = listing.get(bit, {})
        lockups = len(elements) - len(chain)
        check(f"chain {bit} length", row.get("length") == str(len(chain)) and row.get("lockups") == str(lockups),
              f"{len(chain)} flops and {lockups} lockups traced, {row.get('length')} and {row.get('lockups')} listed")
        inverting = "yes" if inversions % 2 else "no"
        check(f"chain {bit} inversion", row.get("inverting") == inverting,
              f"{inversions} inversions, so inverting {inverting}, listed {row.get('inverting')}")

        # Lockups where the chain crosses to another tree, and nowhere else
        misplaced = []
        previous = None
        pending_latch = None
        for inst in elements:
            if LATCH.fullmatch(inst.getMaster().getName()):
                pending_latch = inst
                continue
            if previous is not None:
                crossing = root_of[previous.getName()] != root_of[inst.getName()]
                same_edge = (previous.getName() in falling) == (inst.getName() in falling)
                if crossing and same_edge:
                    wanted = "DHL" if previous.getName() in falling else "DLL"
                    latch_root = clock_root(pending_latch.findITerm("CLK"), cache)[0] if pending_latch else None
                    if pending_latch is None or not pending_latch.getMaster().getName().startswith(wanted) \
                            or latch_root != root_of[previous.getName()]:
                        misplaced.append(f"no {wanted} lockup on {root_of[previous.getName()]} "
                                         f"between {plain(previous.getName())} and {plain(inst.getName())}")
                elif pending_latch is not None:
                    misplaced.append(f"{plain(pending_latch.getName())} within one tree")
            elif pending_latch is not None:
                misplaced.append(f"{plain(pending_latch.getName())} ahead of the first flop")
            previous = inst
            pending_latch = None
        crossings = sum(1 for first, second in zip(chain, chain[1:])
                        if root_of[first.getName()] != root_of[second.getName()])
        check(f"chain {bit} lockups", not misplaced,
              f"{crossings} tree crossings, {lockups} lockups" + (f", {misplaced[0]}" if misplaced else ""))

        # Falling-edge flops ahead of rising-edge ones, so each shifts once a cycle
        edges = "".join("F" if inst.getName() in falling else "R" for inst in chain)
        check(f"chain {bit} edges", "RF" not in edges,
              f"{edges.count('F')} falling-edge flops, all ahead of the rising-edge ones" if "RF" not in edges
              else f"a falling-edge flop after a rising-edge one at position {edges.index('RF') + 1}")

        names = [plain(inst.getName()) for inst in chain]
        stages = [name for name in names if name in synchronizers]
        check(f"chain {bit} synchronizers", not stages and names[-1] not in synchronizers,
              f"{len(stages)} synchronizer flops on the chain {stages[:3]}")
        check(f"chain {bit} ends", row.get("first") == names[0] and row.get("last") == names[-1],
              f"{names[0]} to {names[-1]}, listed {row.get('first')} to {row.get('last')}")

    twice = [name for name, chains in on_chain.items() if len(chains) > 1]
    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    check("every scan flop on one chain", not twice and not missing,
          f"{len(on_chain)} of {len(flops)} on a chain, {len(missing)} on none {missing[:3]}, "
          f"{len(twice)} on several {twice[:3]}")
    stray = [inst.getName() for inst in latches
             if inst.getName().startswith("scan_lockup") and inst.getName() not in latches_on_chain]
    check("lockups on chains", not stray, f"{len(latches_on_chain)} on chains, {len(stray)} off them {stray[:3]}")
    return on_chain
