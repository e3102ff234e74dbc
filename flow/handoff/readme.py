#!/usr/bin/env python3
"""README of the hand-off views."""

import argparse
import json
import re
import textwrap
from pathlib import Path

from signoff_reports import fail, sha256


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--spef", choices=("signoff", "flow"), required=True)
    parser.add_argument("--flow-spef", action="append", required=True, metavar="LEVEL=FILE")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True)
    args = parser.parse_args()

    verdicts = []
    for level in args.level:
        record = args.handoff / level / "signoff_report.json"
        if not record.is_file():
            fail(f"no {record}")
        report = json.loads(record.read_text())
        unmet = sorted(f"{name} {check.get('status')}" for name, check in report["checks"].items()
                       if check.get("status") not in ("pass", "n/a"))
        verdicts.append(f"  {level:<12} SIGNOFF {report['verdict']}"
                        + (f" ({', '.join(unmet)})" if unmet else ""))

    flow_spef = dict(item.split("=", 1) for item in args.flow_spef)
    if args.spef == "signoff":
        digests = {sha256(args.handoff / level / f"{level}_{corner}.spef")
                   for level in args.level for corner in args.corner}
        same = len(digests) == len(args.level)
        parasitics = [
            "The SPEF of each corner is the sign-off's own extraction of that corner",
            f"({args.signoff}/LEVEL/parasitics/CORNER.spef), from a database equal byte",
            "for byte to the one handed off. The flow's own extraction was not used.",
        ] + ([
            "The kit has one set of extraction rules, and each level's three files hold the",
            "same parasitics under three names.",
        ] if same else [])
    else:
        parasitics = [
            "The sign-off's parasitics were not used (HANDOFF_SPEF=flow). The SPEF of every",
            "corner is the flow's own extraction of the routed wires, one file under three",
            "names, since the kit has one set of extraction rules:",
        ] + [f"  {level}: {path}" for level, path in flow_spef.items()]

    # Read each corner's operating point from the partition's models
    points = []
    for corner in args.corner:
        model = args.handoff / args.level[0] / f"{args.level[0]}_{args.mode[0]}_{corner}.lib"
        if not model.is_file():
            fail(f"no {model}")
        head = model.read_text()[:4000]
        voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", head)
        temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", head)
        if not voltage or not temperature:
            fail(f"{model} gives no nominal voltage and temperature")
        points.append(f"{corner} ({float(voltage.group(1)):.2f} V, {float(temperature.group(1)):.0f} C)")
    corners = ", ".join(points[:-1]) + " and " + points[-1]
    modes = ", ".join(args.mode)
    origin = textwrap.fill(
        f"It was written by 'make handoff' (flow/handoff.mk and the scripts in flow/handoff/, "
        f"commit {args.commit}) from the final databases in {args.build} and the sign-off runs "
        f"in {args.signoff}. Nothing here is edited by hand. Run the target again to rewrite it.", 80)
    if args.spef == "signoff":
        parasitics = textwrap.fill(" ".join(parasitics), 80)
    else:
        parasitics = textwrap.fill(" ".join(parasitics[:-len(flow_spef)]), 80) + "\n\n" + "\n".join(parasitics[-len(flow_spef):])
    models = textwrap.fill(
        f"The corners are the kit's {corners}. Each model was written by write_timing_model in an "
        "OpenROAD session of its own, with only that corner's cell libraries loaded, because with "
        "several corners loaded the fast view takes slow delays. The session reads the mode's SDC "
        "without set_driving_cell, which write_timing_model would otherwise count into every arc "
        "from a clock port. Your own drivers therefore apply at every input. Clocks are propagated "
        "through the built trees on the corner's SPEF, and the models carry the trees as clock tree "
        "paths. The clock gates' clock arcs are read without their enable condition, as the "
        "sign-off reads them, so that gated registers are timed with scan_en held at 1 in shift "
        "mode. The SRAM macros have typical-only models, which serve every corner under the SDC's "
        "10% derate, so figures on macro paths are estimates.", 80)
    text = f"""Sienna-MCC hand-off views

Sienna-MCC is the DDR5 capture compressor of a memory-bus protocol analyzer, in
ASAP7. The top level sienna_top holds four instances of the hardened partition
sienna_part (u_part0 to u_part3, west to east along its south edge). This folder
holds what chip integration receives for both levels, one folder a level.

{origin}

Sign-off of the databases handed off

{chr(10).join(verdicts)}

Each level's signoff_report.json is its run's record. Its timing and IR
reports are copied under timing/ and ir/, after the run's recorded input hashes
were found equal to the database, GDS and SDC handed off here.

Files of each level (LEVEL is sienna_part or sienna_top)

  LEVEL.gds                   Layout. The top's stream holds the partition's
                              cells as well. The SRAM macros have no layout and
                              stay empty cells.
  LEVEL.lef                   Abstract. Every routing layer of the level (M1 to
                              M6 in the partition, M1 to M7 at the top) is
                              blocked over the whole outline, and the pins are
                              reached from outside it.
  LEVEL_MODE_CORNER.lib       Timing model of each mode ({modes}) at each
                              corner.
  LEVEL.v                     Netlist without supply pins and without filler,
                              decap and tap cells.
  LEVEL.pg.v                  Netlist with supply pins and every cell, for LVS.
  LEVEL_CORNER.spef           Parasitics of the routed wires at each corner.
  LEVEL_MODE.sdc              Constraints of each mode, as in flow/sdc.
  timing/MODE/CORNER/         Sign-off timing reports: setup.rpt and hold.rpt
                              with the worst paths of each path group (clock),
                              expanded with their clock paths, and the
                              slew, capacitance, fanout, pulse-width, period and
                              skew reports.
  ir/NET.rpt                  Sign-off static IR report of each supply net, and
  ir/NET.voltage.csv          the voltage at every supply pin.
  signoff_report.json         The sign-off run's record.

The top's netlists instantiate sienna_part as a cell, whose netlists are in the
partition's folder. sienna_top_flat.sdc adds the partitions' own crossings for
timing the top with its partitions flat.

Parasitics

{parasitics}

Timing models

{models}

The top's model of each mode and corner reads the partition's model of the same
mode and corner from this folder. The top's functional SDC moves the PHY input
budgets by the partition's mean ch_clk insertion, which it reads from
sienna_part_clock.tcl in the folder that VIEW_DIR names (build/part_views when
VIEW_DIR is unset), for the corner that SIGNOFF_ROLE names (slow, typical or
fast). sienna_top/sienna_part_clock.tcl is the copy that the top was built and
signed off with. Set VIEW_DIR to the sienna_top folder to read these SDC files.

Not included

The SDC files source /opt/signoff/sdc.tcl, the sign-off's helper that sets
port budgets against the mean clock arrival at the registers. It is installed
with the sign-off command and is not copied here. The sign-off's segment
currents (ir/NET.current.csv) and its logs stay in the sign-off run folders.

work/ holds the session logs of this hand-off, the SDC as each timing model's
session read it, and the SEQ libraries as read. It is not part of the
hand-off, and SHA256SUMS lists every other file.
"""
    (args.handoff / "README.txt").write_text(text)
    print(f"handoff: wrote {args.handoff / 'README.txt'}")


if __name__ == "__main__":
    main()
