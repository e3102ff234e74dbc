# Scan shift simulation of a placed level
# Run as: python3 tests/scan_shift.py part|top [--netlist FILE] [--block-netlist FILE]
#         [--database ODB] [--block-database ODB] [--out DIR]

import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_trace import read_listing  # noqa: E402

LEVELS = {
    "part": {"design": "sienna_part", "database": "build/sienna_part/5_place.odb",
             "listing": "build/sienna_part/reports/scan_chains.rpt", "bits": range(4)},
    "top": {"design": "sienna_top", "database": "build/sienna_top/4_3_place_dp.odb",
            "listing": "build/sienna_top/reports/scan_chains.rpt", "bits": range(16, 20)},
}
BLOCK = LEVELS["part"]
MACRO_MODELS = ["rtl/models/fakeram7_64x256.sv", "rtl/models/fakeregfile_128x64.sv"]
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*")
EXTRA_CYCLES = 64
PERIOD_NS = 10

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=sorted(LEVELS))
parser.add_argument("--netlist", help="simulate this netlist of the level instead of writing one")
parser.add_argument("--block-netlist", help="the partition's netlist for the top")
parser.add_argument("--database", help="write the level's netlist from this database instead of its placed one")
parser.add_argument("--block-database", help="write the partition's netlist for the top from this database")
parser.add_argument("--out", default=None)
arguments = parser.parse_args()
level = dict(LEVELS[arguments.level])
if arguments.database:
    level["database"] = arguments.database
BLOCK = dict(BLOCK)
if arguments.block_database:
    BLOCK["database"] = arguments.block_database
work = arguments.out or f"build/scan_shift/{arguments.level}"
os.makedirs(work, exist_ok=True)
failures = []


def log(text):
    print(f"scan_shift: {text}", flush=True)


def stop(text):
    print(f"scan_shift: FAIL {text}", flush=True)
    sys.exit(1)


# Write a level's netlist from its placed database
def write_netlist(database, path):
    if not os.path.isfile(database):
        stop(f"no database {database}")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {database}\nwrite_verilog {path}\n")
    log(f"writing {path} from {database}")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(path):
        stop(f"write_verilog failed: {result.stdout[-500:]} {result.stderr[-500:]}")
    return path


netlists = [arguments.netlist or write_netlist(level["database"], os.path.join(work, f"{level['design']}.v"))]
listings = {}
try:
    own = read_listing(level["listing"])
    for bit in level["bits"]:
        listings[bit] = own[bit]
    if arguments.level == "top":
        netlists.append(arguments.block_netlist or write_netlist(BLOCK["database"],
                                                                 os.path.join(work, f"{BLOCK['design']}.v")))
        block_chains = read_listing(BLOCK["listing"])
        for bit in range(16):
            listings[bit] = block_chains[bit % 4]
except (OSError, KeyError, ValueError) as error:
    stop(f"chain listing: {error}")

# Gather the cells that the netlists use
text = ""
for path in netlists:
    with open(path) as netlist:
        text += netlist.read()
used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M))
used |= set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s+\S+\s*\(", text, re.M))
log(f"{len(netlists)} netlists, {len(used)} kinds of standard cell")

# Model other threshold voltages by the kit's RVT models, in wrappers of the same function
kit_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
kit_files = [os.path.join(kit_dir, name) for name in KIT_MODELS]
ports = {}
for path in kit_files:
    if not os.path.isfile(path):
        stop(f"no cell models {path}")
    with open(path) as models:
        for match in re.finditer(r"^module (\w+) \(([^)]*)\);(.*?)^endmodule", models.read(), re.M | re.S):
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for name in names.split(","):
                    directions[name.strip()] = direction
            ports[match.group(1)] = [(name.strip(), directions[name.strip()]) for name in match.group(2).split(",")]
wrappers = []
missing = []
for cell in sorted(used):
    if cell in ports:
        continue
    base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
    if base in ports:
        names = [name for name, _ in ports[base]]
        wrappers.append(f"module {cell} ({', '.join(names)});\n"
                        + "".join(f"  {direction} {name};\n" for name, direction in ports[base])
                        + f"  {base} model ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")
    elif PHYSICAL_ONLY.match(cell):
        wrappers.append(f"module {cell} ();\nendmodule\n")
    else:
        missing.append(cell)
if missing:
    stop(f"no model for {missing}")
wrapper_file = os.path.join(work, "cell_wrappers.v")
with open(wrapper_file, "w") as out:
    out.write("// Generated by tests/scan_shift.py: other threshold voltages on the kit's RVT models\n")
    out.write("".join(wrappers))
log(f"{len(wrappers)} cells wrapped onto the RVT models")

# Read the level's ports from its netlist
header = re.search(rf"^module {level['design']}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
if header is None:
    stop(f"no module {level['design']} in {netlists[0]}")
widths = {}
directions = {}
for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", header.group(2), re.M):
    for name in names.split(","):
        directions[name.strip()] = direction
        widths[name.strip()] = width
bits = sorted(listings)
lengths = {bit: int(listings[bit]["length"]) for bit in bits}
cycles = max(lengths.values()) + EXTRA_CYCLES
chain_count = max(bits) + 1
if widths.get("scan_in") != f"[{chain_count - 1}:0]" or widths.get("scan_out") != f"[{chain_count - 1}:0]":
    stop(f"scan ports {widths.get('scan_in')} and {widths.get('scan_out')}, {chain_count} chains listed")

# Write the stimulus, a random bit for each chain and cycle
generator = random.Random(7)
stimulus = [[generator.randint(0, 1) for _ in range(chain_count)] for _ in range(cycles)]
with open(os.path.join(work, "stimulus.mem"), "w") as out:
    for row in stimulus:
        out.write("".join(str(row[bit]) for bit in reversed(range(chain_count))) + "\n")

# Write the testbench: scan mode, shift enabled, resets released, other inputs low
connections = []
declarations = []
for name, direction in directions.items():
    width = widths[name] or ""
    if direction == "output":
        declarations.append(f"  wire {width} {name};")
    elif name not in ("scan_clk", "scan_in"):
        value = "1'b1" if name in ("scan_mode", "scan_en") or re.fullmatch(r"\w*rst_n\d*", name) else "0"
        declarations.append(f"  reg {width} {name} = {value};")
    connections.append(f"    .{name}({name})")
bench = f"""`timescale 1ns/1ps
// Generated by tests/scan_shift.py
module scan_shift_tb;
  reg scan_clk = 1'b0;
  reg [{chain_count - 1}:0] scan_in = 0;
{chr(10).join(declarations)}
  reg [{chain_count - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;

  {level['design']} dut (
{(',' + chr(10)).join(connections)}
  );

  // Shift one bit a cycle and print what leaves each chain after the falling edge
  initial begin
    $readmemb("{os.path.abspath(os.path.join(work, 'stimulus.mem'))}", stimulus);
    #{PERIOD_NS};
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{PERIOD_NS * 0.2} scan_clk = 1'b1;
      #{PERIOD_NS * 0.5} scan_clk = 1'b0;
      #{PERIOD_NS * 0.2} $display("out %0d %b", cycle, scan_out);
      #{PERIOD_NS * 0.1};
    end
    $display("shift done");
    $finish;
  end
endmodule
"""
bench_file = os.path.join(work, "scan_shift_tb.v")
with open(bench_file, "w") as out:
    out.write(bench)

# Compile and run
log(f"simulating {level['design']}: {len(bits)} chains, up to {max(lengths.values())} flops, {cycles} cycles")
started = time.time()
binary = os.path.join(work, "scan_shift.vvp")
compile_result = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench_file, wrapper_file]
                                + kit_files + MACRO_MODELS + netlists, capture_output=True, text=True)
errors = [line for line in compile_result.stderr.splitlines() if "sorry: ifnone" not in line]
if compile_result.returncode != 0:
    stop("iverilog: " + "\n".join(errors[-20:]))
log(f"compiled in {time.time() - started:.0f} s")
started = time.time()
run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
with open(os.path.join(work, "scan_shift.log"), "w") as out:
    out.write(run.stdout + run.stderr)
log(f"simulated in {time.time() - started:.0f} s")
outputs = {}
for line in run.stdout.splitlines():
    match = re.fullmatch(r"out (\d+) ([01xz]+)", line.strip())
    if match:
        outputs[int(match.group(1))] = match.group(2)[::-1]
if run.returncode != 0 or "shift done" not in run.stdout or len(outputs) != cycles:
    stop(f"simulation ended early: {len(outputs)} of {cycles} cycles, exit {run.returncode}")


# Compare each chain's output with its input, delayed by the chain's length
# After the clock edge of cycle k the last flop holds the bit shifted in at
# cycle k + 1 - L, inverted once for each QN on the way.
def mismatches(bit, length, inverted):
    wrong = 0
    for cycle in range(length - 1, cycles):
        expected = str(stimulus[cycle + 1 - length][bit] ^ inverted)
        wrong += outputs[cycle][bit] != expected
    return wrong


for bit in bits:
    length = lengths[bit]
    inverted = 1 if listings[bit]["inverting"] == "yes" else 0
    compared = cycles - length + 1
    wrong = mismatches(bit, length, inverted)
    if wrong == 0:
        log(f"pass chain {bit}: {length} flops, pattern out after {length} cycles"
            f"{', inverted' if inverted else ''}, {compared} bits compared")
        continue
    seen = None
    for delay in range(1, cycles - EXTRA_CYCLES // 2):
        for polarity in (0, 1):
            if mismatches(bit, delay, polarity) == 0:
                seen = (delay, polarity)
    found = f"it shifts as a chain of {seen[0]}{' inverted' if seen[1] else ''}" if seen else "no shift length fits"
    log(f"FAIL chain {bit}: {wrong} of {compared} bits wrong for {length} flops, {found}")
    failures.append(bit)

if failures:
    log(f"FAIL {len(failures)} of {len(bits)} chains: {failures}")
    sys.exit(1)
log(f"PASS {len(bits)} chains of {level['design']}")
