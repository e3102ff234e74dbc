#!/usr/bin/env python3
"""Sign-off reports of one level for the hand-off."""

import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expected_groups(sdc):
    text = Path(sdc).read_text()
    clocks = re.findall(r"^\s*create_clock\b.*?-name\s+(\S+)", text, re.MULTILINE)
    if not clocks:
        fail(f"no create_clock -name in {sdc}")
    setup = list(clocks)
    if re.search(r"^\s*set_max_delay\b", text, re.MULTILINE):
        setup.append("path delay")
    return {"setup": setup, "hold": clocks}


def worst_paths(report):
    """Worst path of each path group in a report_checks report."""
    groups = {}
    for block in Path(report).read_text().split("Startpoint: ")[1:]:
        group = re.search(r"^Path Group: (.+)$", block, re.MULTILINE)
        endpoint = re.search(r"[v^] (\S+) \([^)]*\)\n\s+-?\d+\.\d+\s+data arrival time", block)
        slacks = [SLACK.match(line) for line in block.splitlines()]
        slacks = [match for match in slacks if match]
        if not group or not endpoint or len(slacks) != 1:
            fail(f"{report}: a path without its group, endpoint pin or slack line")
        path = {"startpoint": block.split()[0], "endpoint": endpoint.group(1),
                "slack": float(slacks[0].group(1)), "status": slacks[0].group(2)}
        name = group.group(1).strip()
        if name not in groups or path["slack"] < groups[name]["slack"]:
            groups[name] = path
    if not groups:
        fail(f"{report} holds no path")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("signoff", type=Path, help="the level's sign-off run folder")
    parser.add_argument("out", type=Path, help="the level's hand-off folder")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--report", action="append", required=True, help="a timing report by its name")
    parser.add_argument("--input", action="append", default=[], metavar="KEY=FILE",
                        help="a file that the sign-off run must have read, by its key in report.json")
    args = parser.parse_args()

    # Read the run's verdict
    report_json = args.signoff / "report.json"
    if not report_json.is_file():
        fail(f"no sign-off report {report_json}")
    report = json.loads(report_json.read_text())
    for key in ("verdict", "checks", "inputs"):
        if key not in report:
            fail(f"{report_json} has no '{key}'")
    unmet = sorted(name for name, check in report["checks"].items()
                   if check.get("status") not in ("pass", "n/a"))
    print(f"handoff: {args.level} sign-off {report['verdict']}"
          + (f", not passed: {', '.join(unmet)}" if unmet else ""))

    args.out.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(report_json, args.out / "signoff_report.json")

    # Hold the run to the files handed off
    for item in args.input:
        key, path = item.split("=", 1)
        if key not in report["inputs"]:
            fail(f"{report_json} records no input {key}")
        if report["inputs"][key] != sha256(path):
            fail(f"the sign-off run in {args.signoff} read another {key} than {path}")
        print(f"handoff: {key} is the file that the sign-off run read")

    # Copy the timing reports of each mode and corner
    for item in args.mode:
        mode, sdc = item.split("=", 1)
        groups = expected_groups(sdc)
        for corner in args.corner:
            source = args.signoff / "timing" / mode / corner
            target = args.out / "timing" / mode / corner
            target.mkdir(parents=True, exist_ok=True)
            for name in set(args.report) | {"setup", "hold"}:
                path = source / f"{name}.rpt"
                if not path.is_file():
                    fail(f"no timing report {path}")
                shutil.copyfile(path, target / path.name)
            for check, wanted in groups.items():
                found = worst_paths(source / f"{check}.rpt")
                missing = [group for group in wanted if group not in found]
                if missing:
                    fail(f"{source / check}.rpt has no path group {', '.join(missing)}")
                worst = ", ".join(f"{group} {found[group]['slack']:.4f}" for group in wanted)
                print(f"handoff: {args.level} {mode} {corner} {check}: {worst} ns")

    # Copy the IR reports of each supply net
    target = args.out / "ir"
    target.mkdir(parents=True, exist_ok=True)
    for net in args.net:
        log = args.signoff / "ir" / f"{net}.log"
        voltages = args.signoff / "ir" / f"{net}.voltage.csv"
        for path in (log, voltages):
            if not path.is_file():
                fail(f"no IR report {path}")
        text = log.read_text()
        for pattern in (rf"^Net\s*:\s*{net}\s*$", r"^Worstcase IR drop\s*:", r"^Percentage drop\s*:"):
            if not re.search(pattern, text, re.MULTILINE):
                fail(f"{log} has no line matching '{pattern}'")
        if not voltages.read_text().startswith("Instance,Terminal,Layer"):
            fail(f"{voltages} has no header")
        shutil.copyfile(log, target / f"{net}.rpt")
        shutil.copyfile(voltages, target / voltages.name)
        drop = re.search(r"^Percentage drop\s*:\s*(.+)$", text, re.MULTILINE).group(1)
        print(f"handoff: {args.level} {net} static drop {drop}")


if __name__ == "__main__":
    main()
