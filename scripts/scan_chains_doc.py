# Scan chain table of the integration notes, traced in finished databases
# Run in openroad -python:
#   openroad -no_splash -exit -python scripts/scan_chains_doc.py --part-db PART.odb
#     --top-db TOP.odb --run NAME --commit HASH --output doc/scan_chains.rst
# Each chain is followed from its scan_in bit through buffers, inverters and
# lockup latches to its scan_out bit. A chain that ends elsewhere, forks or
# loops, or a level without its scan ports, stops the script with an error.

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests"))
from scan_trace import LATCH, SCAN_FLOP, clock_root, follow, plain  # noqa: E402

LEVELS = [("part", "sienna_part", [0, 1, 2, 3]), ("top", "sienna_top", [16, 17, 18, 19])]
PORT_NAMES = {0: "``[4N]``", 1: "``[4N+1]``", 2: "``[4N+2]``", 3: "``[4N+3]``"}


class TraceError(Exception):
    pass


# The functional clock of a tree root: the test clock mux's output net is
# named after the clock that it selects
def clock_name(root):
    if root is None:
        raise TraceError("a scan flop without a clock tree")
    name = plain(root)
    match = re.search(r"(ch_clk|mrg_clk|host_clk)", name)
    return match.group(1) if match else name


def trace_level(path, design, bits):
    if not os.path.isfile(path):
        raise TraceError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None or block.getName() != design:
        raise TraceError(f"{path} holds no block {design}")
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.fullmatch(inst.getMaster().getName())]
    latches = [inst for inst in block.getInsts() if LATCH.fullmatch(inst.getMaster().getName())]
    cache = {}
    rows = []
    on_chains = 0
    for bit in bits:
        scan_in = block.findBTerm(f"scan_in[{bit}]")
        if scan_in is None or scan_in.getNet() is None:
            raise TraceError(f"{design}: scan_in[{bit}] missing or unconnected")
        elements, inversions, end, error = follow(scan_in.getNet(), len(flops) + len(latches))
        if error is not None:
            raise TraceError(f"{design} chain {bit}: {error}")
        if end[0] != "port" or end[1].getName() != f"scan_out[{bit}]":
            raise TraceError(f"{design} chain {bit} ends at {end[1].getName() if end[0] == 'port' else 'a block pin'}")
        chain = [inst for inst in elements if SCAN_FLOP.fullmatch(inst.getMaster().getName())]
        if not chain:
            raise TraceError(f"{design} chain {bit} holds no scan flop")
        trees = []
        for inst in elements:
            if LATCH.fullmatch(inst.getMaster().getName()):
                trees.append("lockup")
                continue
            name = clock_name(clock_root(inst.findITerm("CLK"), cache)[0])
            if not trees or trees[-1] != name:
                trees.append(name)
        on_chains += len(chain)
        rows.append({"bit": bit, "length": len(chain), "trees": trees,
                     "inverted": inversions % 2 == 1, "first": plain(chain[0].getName()),
                     "last": plain(chain[-1].getName())})
    return {"flops": len(flops), "on_chains": on_chains, "rows": rows}


def tree_words(trees):
    return ", ".join(item if item == "lockup" else f"``{item}``" for item in trees)


def table(levels):
    header = ["Ports", "Level", "Length", "Clock trees", "Output", "First flop"]
    lines = []
    for level, result in levels:
        for row in result["rows"]:
            port = PORT_NAMES[row["bit"]] if level == "part" else f"``[{row['bit']}]``"
            lines.append([port, level, f"{row['length']:,}", tree_words(row["trees"]),
                          "inverted" if row["inverted"] else "same", f"``{row['first']}``"])
    widths = [max(len(header[column]), *(len(line[column]) for line in lines)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    paths = {"part": arguments.part_db, "top": arguments.top_db}
    try:
        levels = [(level, trace_level(paths[level], design, bits)) for level, design, bits in LEVELS]
    except TraceError as error:
        print(f"scan_chains_doc: FAIL {error}", flush=True)
        sys.exit(1)
    part = dict(levels)["part"]
    top = dict(levels)["top"]
    longest = max(row["length"] for _, result in levels for row in result["rows"])
    text = [
        ".. Generated by scripts/scan_chains_doc.py from the final databases of "
        f"{arguments.run} ({arguments.commit}); do not edit.",
        "",
        f"The chains below were traced in {arguments.run}'s final databases ({arguments.commit}), from each",
        "``scan_in`` bit to its ``scan_out`` bit.",
        "",
    ]
    text += table(levels)
    text += [
        "",
        f"A partition holds {part['flops']:,} scan flops, {part['on_chains']:,} of them on its chains, and the top",
        f"{top['flops']:,} of its own, {top['on_chains']:,} on its chains ({arguments.run}, {arguments.commit}).",
        f"The longest chain sets one load at {longest:,} cycles, {longest / 100:.2f} us at 10 ns.",
        "",
    ]
    with open(arguments.output, "w") as out:
        out.write("\n".join(text))
    print(f"scan_chains_doc: wrote {arguments.output}", flush=True)


main()
