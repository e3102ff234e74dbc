#!/usr/bin/env python3
# Four-state simulation of control outputs after reset

import fnmatch
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire|reg|var\s+logic)?\s*(?:signed\s+)?(\[[^\]]+\])?\s*(\w+)")
SAMPLE_STEP_NS = 0.1


class CheckError(Exception):
    pass


def expand(path, root):
    path = os.path.expandvars(path.replace("$FLOW_HOME", os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    path = os.path.join(root, path)
    found = sorted(glob.glob(path))
    if not found:
        raise CheckError(f"no file {path}")
    return found


def top_ports(files, top):
    """Direction and range of each port in the top module's ANSI header."""
    for path in files:
        with open(path) as stream:
            text = stream.read()
        found = re.search(rf"^\s*module\s+{top}\b[^(]*\((.*?)\);", text, re.M | re.S)
        if not found:
            continue
        ports = {}
        for line in found.group(1).splitlines():
            match = PORT.match(line)
            if match:
                ports[match.group(3)] = (match.group(1), match.group(2) or "")
        if ports:
            return ports
    raise CheckError(f"no ANSI port list of module {top} in the design files")


def testbench(config, design, ports):
    clocks = {clock["port"]: clock["period_ns"] for clock in design.get("clocks", [])}
    resets = {}
    for reset in [design.get("reset")] + design.get("more_resets", []):
        if reset:
            resets[reset["port"]] = 0 if reset["active"] == "low" else 1
    control = config["control"]
    inputs = config.get("inputs", {})
    for name in list(clocks) + list(resets) + control:
        if name not in ports:
            raise CheckError(f"{name} is not a port of {config['top']}")
    for name in control:
        if ports[name][0] != "output":
            raise CheckError(f"control {name} is not an output")
    reset_ns = float(config.get("reset_ns", 20))
    run_ns = float(config.get("run_ns", 400))

    lines = ["`timescale 1ns/1ps", "module four_state_tb;"]
    for name, (direction, width) in ports.items():
        if direction == "input":
            if name in clocks:
                value = "1'b0"
            elif name in resets:
                value = f"1'b{resets[name]}"
            else:
                value = next((expression for pattern, expression in inputs.items()
                              if fnmatch.fnmatchcase(name, pattern)), "'0")
            lines.append(f"  logic {width} {name} = {value};")
        else:
            lines.append(f"  wire {width} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  {config['top']} dut (\n{connections}\n  );")
    for name, period in clocks.items():
        lines.append(f"  always #({period / 2}) {name} = ~{name};")

    # Sample between clock edges once reset has acted, up to the end
    for name in control:
        lines.append(f"  integer unknown_{name} = 0;")
        lines.append(f"  real first_{name} = -1.0;")
    lines.append("  initial begin")
    lines.append(f"    #({reset_ns / 2 + SAMPLE_STEP_NS / 2});")
    lines.append("    forever begin")
    for name in control:
        lines.append(f"      if ($isunknown({name})) begin")
        lines.append(f"        if (unknown_{name} == 0) first_{name} = $realtime;")
        lines.append(f"        unknown_{name} = unknown_{name} + 1;")
        lines.append("      end")
    lines.append(f"      #({SAMPLE_STEP_NS});")
    lines.append("    end")
    lines.append("  end")
    lines.append("  initial begin")
    lines.append(f"    #({reset_ns});")
    for name, level in resets.items():
        lines.append(f"    {name} = 1'b{1 - level};")
    lines.append(f"    #({run_ns});")
    for name in control:
        lines.append(f"    $display(\"CONTROL {name} %0d %0.2f %b\", unknown_{name}, first_{name}, {name});")
    lines.append("    $display(\"DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(config_path, work):
    try:
        with open(config_path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {config_path}: {error}")
    base = os.getcwd()
    try:
        with open(os.path.join(base, config["design"])) as stream:
            design = json.load(stream)
    except (OSError, KeyError, json.JSONDecodeError) as error:
        raise CheckError(f"cannot read the design of {config_path}: {error}")
    files = [path for name in config.get("models", []) for path in expand(name, base)]
    files += [path for name in design["files"] for path in expand(name, base)]
    ports = top_ports(files, config["top"])
    if not config.get("control"):
        raise CheckError(f"{config_path} lists no control output")

    # Write and build the bench
    os.makedirs(work, exist_ok=True)
    bench = os.path.join(work, "four_state_tb.sv")
    with open(bench, "w") as stream:
        stream.write(testbench(config, design, ports))
    binary = os.path.join(work, "four_state_tb.vvp")
    print(f"four_state: building {config['top']} with {len(files)} files in {work}")
    build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb", bench] + files,
                           capture_output=True, text=True)
    with open(os.path.join(work, "build.log"), "w") as stream:
        stream.write(build.stdout + build.stderr)
    if build.returncode:
        errors = [line for line in build.stderr.splitlines() if "error" in line.lower()]
        raise CheckError(f"iverilog failed: {errors[:3] or build.stderr[-400:]}")

    # Run it and read the verdict of each control output
    print(f"four_state: running {binary}")
    try:
        simulation = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise CheckError("the simulation ran out of time")
    with open(os.path.join(work, "run.log"), "w") as stream:
        stream.write(simulation.stdout + simulation.stderr)
    if simulation.returncode or "DONE" not in simulation.stdout.split():
        raise CheckError(f"the simulation stopped early (code {simulation.returncode}): {simulation.stderr[-400:]}")
    results = {}
    for line in simulation.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == "CONTROL" and len(fields) == 5:
            results[fields[1]] = (int(fields[2]), float(fields[3]), fields[4])
    failed = 0
    for name in config["control"]:
        if name not in results:
            raise CheckError(f"no verdict for {name} in the simulation's output")
        count, first, last = results[name]
        if count:
            failed += 1
            print(f"FAIL four_state {name}: unknown in {count} samples, first at {first:.2f} ns, "
                  f"{last} at the end")
        else:
            print(f"PASS four_state {name}: known in every sample after reset, {last} at the end")
    return failed == 0


def main(arguments):
    if len(arguments) != 2:
        print("FAIL four_state: usage: four_state.py CONFIG.toml WORK_FOLDER")
        return 1
    try:
        passed = run(arguments[0], arguments[1])
    except CheckError as error:
        print(f"FAIL four_state: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
