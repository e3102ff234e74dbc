#!/usr/bin/env python3
# Skew schedule document from the timing sessions of skew_schedule_doc.tcl

import argparse
import os
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_targets import OFFSET_FROM_NOMINAL, OFFSET_FROM_PLAN, Arrivals, CheckError, group_offsets

LEVELS = {"sienna_part": "partition", "sienna_top": "top"}
CORNERS = ("SS", "FF")
MODES = ("func", "shift")

# What each group of the plan is for: the side and check of the paths that
# need it, and the plan's words for them
PURPOSE = {
    "last_value_macros": ("launch", "setup", "the read of the last value into the XOR, change detect and compaction"),
    "stream_fifo_write": ("capture", "hold", "hold at the stream FIFO's write inputs, without buffers"),
    "output_fifo_write": ("capture", "hold", "hold at the output FIFO's 512 write-data pins, without buffers"),
    "tracker_command": ("launch", "setup", "bank select, check and update of the tracked bank entries"),
}


class Session:
    """Figures of one level, mode and corner."""

    def __init__(self, path):
        self.path = path
        self.design = self.mode = self.corner = self.spef = None
        self.nominal = {}
        self.macros = []
        self.groups = {}
        self.sinks = {}
        self.paths = {}
        self.neighbours = {}
        self.plan = {}
        self.worst = {}
        self.arrivals = self.slack = None
        try:
            with open(path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith("#"):
                continue
            try:
                self.take(line.split("\t"))
            except (ValueError, IndexError, KeyError):
                raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        if self.design not in LEVELS or self.mode not in MODES or self.corner not in CORNERS:
            raise CheckError(f"{path} names no known level, mode and corner")
        if self.spef in (None, "", "none"):
            raise CheckError(f"{path} was timed without extracted parasitics")
        if len(self.worst) != 2:
            raise CheckError(f"{path} ends before its worst paths")

    def take(self, fields):
        kind = fields[0]
        if kind == "session":
            self.design, self.mode, self.corner, _, self.spef = fields[1:6]
        elif kind == "files":
            self.arrivals, self.slack = fields[1:3]
        elif kind == "nominal":
            self.nominal[fields[1]] = float(fields[2])
        elif kind == "macro":
            self.macros.append(tuple(fields[1:5]))
        elif kind == "group":
            self.groups[fields[1]] = {"clock": fields[2], "offset": float(fields[3]), "kind": fields[4]}
        elif kind == "sink":
            group, pin, master, clock, early, late, mean, delta, driver, driver_master, tap, tap_driver = fields[1:13]
            self.sinks.setdefault(group, []).append({
                "pin": pin, "master": master, "clock": clock, "mean": float(mean), "delta": float(delta),
                "driver": driver, "driver_master": driver_master, "tap": tap, "tap_driver": tap_driver})
        elif kind == "path":
            group, side, check, state, slack, start, end = fields[1:8]
            self.paths[(group, side, check, state)] = (slack, start, end)
        elif kind == "neighbours":
            group, count, check, slack, start, end = fields[1:7]
            self.neighbours[(group, check)] = (int(count), slack, start, end)
        elif kind == "plan":
            group, clock, offset, sources, targets, slack, start, end = fields[1:9]
            self.plan[group] = (clock, float(offset), int(sources), int(targets), slack, start, end)
        elif kind == "worst":
            check, slack, start, end = fields[1:5]
            self.worst[check] = (slack, start, end)
        else:
            raise ValueError(kind)

    def label(self):
        return f"{LEVELS[self.design]} {self.mode} {self.corner}"


def read_slack(path):
    """The 'all' line of a slack file of timing_session.tcl: setup and hold WNS."""
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) == 7 and fields[2] == "all":
                    return fields[3], fields[5]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    raise CheckError(f"{path} has no line for all path groups")


def number(text):
    return None if text in ("none", "-") else float(text)


def ps(text):
    value = number(text) if isinstance(text, str) else text
    return "no path" if value is None else f"{value:+.1f}"


def paragraph(text):
    return textwrap.fill(text, width=88, break_long_words=False, break_on_hyphens=False)


def literal(text):
    return f"``{text}``"


def table(headers, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def purpose(group):
    for prefix, entry in PURPOSE.items():
        if group.startswith(prefix):
            return entry
    return None


class Document:
    def __init__(self, sessions, arguments):
        self.arguments = arguments
        self.sessions = {}
        for session in sessions:
            key = (session.design, session.mode, session.corner)
            if key in self.sessions:
                raise CheckError(f"{session.path} repeats the session {session.label()}")
            self.sessions[key] = session
        for design in LEVELS:
            for mode in MODES:
                for corner in CORNERS:
                    if (design, mode, corner) not in self.sessions:
                        raise CheckError(f"no session of the {LEVELS[design]} in {mode} at {corner}")

        # Achieved offsets as check-schedule reads them
        self.offsets = {}
        for design in LEVELS:
            for corner in CORNERS:
                session = self.sessions[(design, "func", corner)]
                arrivals = Arrivals(session.arrivals)
                own = {name: group for name, group in arrivals.groups.items()
                       if not arrivals.level_of(group["pins"][0]) or group["pins"][0].count("/") == 1}
                for name, clock, plan, achieved, mean, block_pins in group_offsets(arrivals, own):
                    self.offsets[(design, name, corner)] = (clock, plan, achieved, mean, block_pins)
        self.lines = []

    def session(self, design, mode, corner):
        return self.sessions[(design, mode, corner)]

    def add(self, *texts):
        for text in texts:
            single = "\n" not in text and not text.startswith((".. ", "   "))
            self.lines.append(paragraph(text) if single and len(text) > 88 else text)

    def groups(self, design, kind):
        session = self.session(design, "func", "SS")
        return [name for name, group in session.groups.items() if group["kind"] == kind]

    def offset_verdicts(self):
        rows = []
        misses = []
        for design in LEVELS:
            for group in self.groups(design, "sinks"):
                clock, plan, slow, mean, _ = self.offsets[(design, group, "SS")]
                fast = self.offsets[(design, group, "FF")][2]
                sinks = len(self.session(design, "func", "SS").sinks[group])
                ok = abs(slow) <= OFFSET_FROM_NOMINAL and abs(fast) <= OFFSET_FROM_NOMINAL \
                    and abs(slow - plan) <= OFFSET_FROM_PLAN
                if not ok:
                    misses.append(f"{group} of the {LEVELS[design]}")
                rows.append([LEVELS[design], literal(group), clock, sinks, f"{plan:+.0f}", f"{slow:+.1f}",
                             f"{slow - plan:+.1f}", f"{fast:+.1f}", "met" if ok else "missed"])
        return rows, misses

    def timing_verdicts(self):
        rows = []
        misses = []
        for design in LEVELS:
            for mode in MODES:
                for corner in CORNERS:
                    session = self.session(design, mode, corner)
                    setup, hold = read_slack(session.slack)
                    setup_ok = corner != "SS" or number(setup) is None or number(setup) >= 0
                    hold_ok = number(hold) is None or number(hold) >= 0
                    if not setup_ok:
                        misses.append((session, "setup"))
                    if not hold_ok:
                        misses.append((session, "hold"))
                    rows.append([LEVELS[design], mode, corner, ps(setup) + ("" if corner == "SS" else " (not a target)"),
                                 ps(hold), "met" if setup_ok and hold_ok else "missed"])
        return rows, misses

    def scheduled_instances(self):
        """Instances of every scheduled sink, with the partition's also under each of its copies."""
        names = set()
        copies = [""] + [f"{name}/" for name in self.arguments.blocks.split()]
        for design in LEVELS:
            for group, sinks in self.session(design, "func", "SS").sinks.items():
                for sink in sinks:
                    instance = sink["pin"].rpartition("/")[0]
                    names.update(copy + instance for copy in (copies if design == "sienna_part" else [""]))
        return names

    def write(self):
        run, commit = self.arguments.run, self.arguments.commit
        part_schedule, top_schedule = self.arguments.part_schedule, self.arguments.top_schedule
        self.add(f".. Generated by scripts/skew_schedule_doc.py ('make doc-skew') from {run} at commit {commit}.",
                 "   Edit the generator or rerun it, not this file.", "")
        self.add("Skew schedule", "=============", "")
        self.add(
            "A few macro clock pins of Sienna-MCC are clocked ahead of their tree on purpose. Each level keeps its "
            f"groups in its schedule file ({literal(part_schedule)} for the partition, {literal(top_schedule)} for "
            "the top), with the clock, the planned offset and the clock pins. The clock tree stage hangs every "
            "scheduled pin on a buffer of its own, tapped from the tree net whose arrival comes nearest the plan. "
            "An offset counts from the tree's nominal arrival, the mean arrival at the level's own registers of "
            "that clock at the same corner.",
            "",
            f"This page is generated by ``make doc-skew`` (``scripts/skew_schedule_doc.tcl`` and "
            f"``scripts/skew_schedule_doc.py``) from run {run}, commit {commit}. You regenerate it for another "
            "build with ``DOC_BUILD``, ``DOC_RUN`` and ``DOC_COMMIT`` set on the make line. Every figure comes from that run's "
            "final netlists with its extracted SPEF, timed in OpenSTA with one level, mode and corner to a session: "
            "the partition alone on its own constraints, and the top flat with the four partitions. Figures on "
            "macro paths rest on the typical-only SRAM models and are estimates.", "")

        # Targets
        offset_rows, offset_misses = self.offset_verdicts()
        timing_rows, timing_misses = self.timing_verdicts()
        self.add("Schedule and targets", "--------------------", "")
        self.add(f"Every offset must lie within {OFFSET_FROM_NOMINAL:g} ps of nominal at both corners and within "
                 f"{OFFSET_FROM_PLAN:g} ps of plan at SS. The FF figure is reported beside it. Offsets are in ps.", "")
        self.add(table(["Level", "Group", "Clock", "Sinks", "Plan", "SS", "From plan", "FF", "Target"], offset_rows), "")
        if offset_misses:
            self.add(f"The offsets of {', '.join(offset_misses)} miss their target.", "")
        else:
            self.add("Every scheduled offset meets its target.", "")
        self.add("With the schedule as written, the levels time as follows (worst slack in ps over every path group, "
                 "setup is a target at SS only).", "")
        self.add(table(["Level", "Mode", "Corner", "Setup", "Hold", "Target"], timing_rows), "")
        scheduled = self.scheduled_instances()
        if timing_misses:
            texts = []
            for session, check in timing_misses:
                slack, start, end = session.worst[check]
                touches = any(start.startswith(name + "/") or end.startswith(name + "/") for name in scheduled)
                texts.append(f"{check} of the {LEVELS[session.design]} in {session.mode} at {session.corner} "
                             f"({ps(slack)} ps, {literal(start)} to {literal(end)}, "
                             f"{'at' if touches else 'away from'} a scheduled sink)")
            self.add("Not every target holds with the schedule as written. The misses are " + "; ".join(texts) + ".", "")
        elif offset_misses:
            self.add("Timing holds in every mode and corner, but not every offset meets its target.", "")
        else:
            self.add("Every offset and timing target holds with the schedule as written.", "")

        self.write_sinks()
        self.write_arrivals()
        self.write_paths()
        self.write_hold()
        self.write_plan_only()
        self.write_delivery()
        self.write_method()
        return "\n".join(self.lines).rstrip() + "\n"

    def write_sinks(self):
        self.add("Sinks", "-----", "")
        self.add("The sinks were found by query on each level's final netlist: every clock pin of a macro, with the "
                 "group that schedules it, the buffer that drives it and the tree net that the buffer hangs on. "
                 "Each sink's offset is its own arrival less the nominal.", "")
        rows = []
        for design in LEVELS:
            slow = self.session(design, "func", "SS")
            fast = self.session(design, "func", "FF")
            for group in self.groups(design, "sinks"):
                fast_sinks = {sink["pin"]: sink for sink in fast.sinks[group]}
                for sink in slow.sinks[group]:
                    other = fast_sinks[sink["pin"]]
                    rows.append([literal(sink["pin"]), literal(group), sink["master"],
                                 literal(sink["driver"].rpartition("/")[0]), literal(sink["tap"]),
                                 f"{-sink['delta']:+.1f}", f"{-other['delta']:+.1f}"])
        self.add(table(["Clock pin", "Group", "Macro", "Buffer", "Tree net", "SS", "FF"], rows), "")
        others = []
        for design in LEVELS:
            for pin, master, clocks, group in self.session(design, "func", "SS").macros:
                if group == "-":
                    others.append(f"{literal(pin)} ({clocks})")
        if others:
            self.add("The other macro clock pins are not scheduled: " + ", ".join(others) + ".", "")

    def write_arrivals(self):
        self.add("Planned and achieved arrival", "----------------------------", "")
        self.add("The planned arrival is the nominal plus the plan's offset, and the achieved arrival is the "
                 "group's mean, both in ps from the clock's edge at the level's clock port. The plan is set at SS. At "
                 "FF the same tree gives a smaller offset, which is reported and held only to the "
                 f"{OFFSET_FROM_NOMINAL:g} ps limit.", "")
        rows = []
        for design in LEVELS:
            for group in self.groups(design, "sinks"):
                for corner in CORNERS:
                    clock, plan, achieved, mean, _ = self.offsets[(design, group, corner)]
                    rows.append([literal(group), corner, f"{mean:.1f}", f"{mean + plan:.1f}", f"{mean + achieved:.1f}",
                                 f"{achieved:+.1f}", f"{achieved - plan:+.1f}"])
        self.add(table(["Group", "Corner", "Nominal", "Planned", "Achieved", "Offset", "From plan"], rows), "")

    def path_entries(self, design, group):
        """Worst paths of a group: launched and captured, setup at SS and hold at FF, with and without."""
        entries = []
        for side, words in (("launch", "launched by the group"), ("capture", "captured at the group")):
            for corner, check in (("SS", "setup"), ("FF", "hold")):
                session = self.session(design, "func", corner)
                if (group, side, check, "with") not in session.paths:
                    continue
                slack, start, end = session.paths[(group, side, check, "with")]
                without = session.paths[(group, side, check, "without")][0]
                entries.append({"side": side, "check": check, "corner": corner, "words": f"{words}, {check} at {corner}",
                                "with": number(slack), "without": number(without), "start": start, "end": end})
        return entries

    def write_paths(self):
        self.add("Paths that need the offsets", "---------------------------", "")
        self.add(paragraph(
            "For each group the worst path that the group's pins launch and the worst that they capture are timed "
            "twice: with the offset as built, and with each pin's clock moved to the nominal (see Method). Slack "
            "is in ps, the change is what the offset gives the path, and the path named is the worst one with the "
            "offset. Setup is read at SS and hold at FF."), "")
        for design in LEVELS:
            for group in self.groups(design, "sinks"):
                title = f"{literal(group)}, {LEVELS[design]}"
                self.add(title, "~" * len(title), "")
                entries = self.path_entries(design, group)
                entry = purpose(group)
                texts = []
                if entry:
                    side, check, words = entry
                    texts.append(f"The plan schedules this group for {words}.")
                    main = [item for item in entries if item["side"] == side and item["check"] == check]
                    setup = [item for item in entries if item["side"] == side and item["check"] == "setup"]
                    if main:
                        item = main[0]
                        texts.append(f"The worst such path runs from {literal(item['start'])} to {literal(item['end'])}, "
                                     f"with {ps(item['with'])} ps of {check} slack at {item['corner']} with the offset "
                                     f"and {ps(item['without'])} ps without it.")
                        if check != "setup" and setup:
                            texts.append(f"Its side has {ps(setup[0]['with'])} ps of setup slack at SS with the offset "
                                         f"and {ps(setup[0]['without'])} ps without it.")
                        if item["without"] is not None and item["without"] >= 0:
                            texts.append("That path meets its target without the offset as well.")
                needed = [item for item in entries if item["with"] is not None and item["without"] is not None
                          and item["with"] >= 0 > item["without"]]
                if needed:
                    texts.append("On this run the offset is needed for " + " and ".join(
                        f"the paths {item['words']}, which would miss by {-item['without']:.1f} ps without it "
                        f"({literal(item['start'])} to {literal(item['end'])})" for item in needed) + ".")
                else:
                    texts.append("No path of the group would miss without the offset on this run.")
                self.add(paragraph(" ".join(texts)), "")
                rows = []
                for item in entries:
                    change = "" if item["with"] is None or item["without"] is None \
                        else f"{item['with'] - item['without']:+.1f}"
                    rows.append([item["words"], ps(item["with"]), ps(item["without"]), change,
                                 f"{literal(item['start'])} to {literal(item['end'])}"])
                self.add(table(["Paths", "With", "Without", "Change", "Worst path with the offset"], rows), "")

    def write_hold(self):
        self.add("Hold moved by the offsets", "-------------------------", "")
        self.add("An early clock pin takes hold slack from the paths that it launches and gives it to the paths that "
                 "it captures. The table gives hold at FF in ps, in the functional mode and in scan shift, with the "
                 "offset and without it. The registers beside a group are those that hang on the same tree nets as "
                 "its buffers, whose load the buffers add to, and the scan chains run through them in shift. Their "
                 "hold is given as built only, since the tree without the group's buffers was not timed. The path "
                 "named is the worst one in the functional mode with the offset.", "")
        rows = []
        same = True
        for design in LEVELS:
            for group in self.groups(design, "sinks"):
                func = self.session(design, "func", "FF")
                shift = self.session(design, "shift", "FF")
                for side, words in (("launch", "launched"), ("capture", "captured")):
                    if (group, side, "hold", "with") not in func.paths:
                        continue
                    figures = []
                    for session in (func, shift):
                        figures += [session.paths[(group, side, "hold", state)][0] for state in ("with", "without")]
                    same = same and figures[:2] == figures[2:]
                    slack, start, end = func.paths[(group, side, "hold", "with")]
                    rows.append([literal(group), words, *[ps(figure) for figure in figures],
                                 f"{literal(start)} to {literal(end)}"])
                count, slack, start, end = func.neighbours[(group, "hold")]
                shift_slack = shift.neighbours[(group, "hold")][1]
                same = same and slack == shift_slack
                rows.append([literal(group), f"{count:,} registers beside", ps(slack), "", ps(shift_slack), "",
                             f"{literal(start)} to {literal(end)}" if start != "-" else ""])
        self.add(table(["Group", "Paths", "Func with", "Without", "Shift with", "Without",
                        "Worst path with the offset"], rows), "")
        if same:
            self.add("In shift the scan clock reaches both ends of each of these paths through the same tree below "
                     "the test clock mux, so every figure equals the functional one.", "")

    def write_plan_only(self):
        self.add("Tracker command register", "------------------------", "")
        found = False
        for design in LEVELS:
            session = self.session(design, "func", "SS")
            for group, (clock, offset, sources, targets, slack, start, end) in session.plan.items():
                found = True
                self.add(f"The plan allows a group of about {offset:+.0f} ps on the tracker's command register, only "
                         f"if placed timing needs it. Placed timing did not call for it, so the schedule files have "
                         f"no such group. On this run the worst setup path from the {sources} command registers into "
                         f"the {targets} registers of the bank entries has {ps(slack)} ps at SS without an offset "
                         f"({literal(start)} to {literal(end)}).", "")
        if not found:
            self.add("The schedule files hold a group for the tracker's command register, listed above.", "")

    def write_delivery(self):
        groups = self.groups("sienna_top", "delivery")
        if not groups:
            return
        self.add("Partition clock pins at the top", "-------------------------------", "")
        self.add("The top's schedule also sets each partition's ``mrg_clk`` pin early by the partition's own "
                 "insertion, so that the registers on both sides of the partition edge see ``mrg_clk`` together. "
                 "These groups set the delivery to the partitions, and the skew check judges what they achieve "
                 "across the levels. Their arrival is taken at the cells that each pin feeds, against the top's "
                 "own registers.", "")
        rows = []
        for group in groups:
            clock, plan, slow, mean, _ = self.offsets[("sienna_top", group, "SS")]
            fast = self.offsets[("sienna_top", group, "FF")][2]
            rows.append([literal(group), f"{plan:+.0f}", f"{slow:+.1f}", f"{fast:+.1f}"])
        self.add(table(["Group", "Plan", "SS", "FF"], rows), "")

    def write_method(self):
        self.add("Method", "------", "")
        self.add(
            "Each session reads the level's final netlist and its extracted SPEF of the corner, the level's SDC of "
            "the mode with its derates and uncertainties, and the copies of the SEQ libraries without the clock "
            "gate's arc condition, as the project's checks do (``scripts/timing_session.tcl``). Arrivals are the "
            "mean of the early and late arrival of the rising edge.",
            "",
            "To time a group without its offset, the wire from each pin's buffer to the pin is given the delay "
            "that moves the pin's early and late arrival by the pin's own offset, so that the pin sits at the "
            "nominal. The clock keeps its path through the tree, its derates and its common path with the other "
            "registers, so the credit for clock reconvergence pessimism stays as it is. In shift each pin is moved "
            "by its offset of the functional session at the same corner, since the shift clock runs through the "
            "same tree. The assigned delays are removed again before the next group, and the script checks that "
            "every pin returns to its arrival.",
            "",
            "Not measured here: the tree without the groups' buffers, so the hold of the registers beside a group "
            "is given as built; the partition clock pins at the top without their offset, since they set the "
            "delivery to the partitions rather than one path; and the partition's groups timed flat at the top, "
            "where the partition's own sessions stand for them. The groups' own hold at SS is not tabled, and the "
            "level's worst hold at SS in the timing table bounds it.")
        self.add("")


def main():
    parser = argparse.ArgumentParser(description="Write the skew schedule document")
    parser.add_argument("--run", required=True, help="the run that built the databases")
    parser.add_argument("--commit", required=True, help="the commit of that run")
    parser.add_argument("--part-schedule", required=True)
    parser.add_argument("--top-schedule", required=True)
    parser.add_argument("--blocks", default="u_part0 u_part1 u_part2 u_part3",
                        help="the partition's instances at the top, in one word list")
    parser.add_argument("--output", required=True)
    parser.add_argument("data", nargs="+", help="files of skew_schedule_doc.tcl, one a session")
    arguments = parser.parse_args()
    try:
        sessions = [Session(path) for path in arguments.data]
        for session in sessions:
            print(f"skew_schedule_doc: {session.path}: {session.label()}, {len(session.groups)} groups")
        text = Document(sessions, arguments).write()
    except CheckError as error:
        print(f"FAIL skew_schedule_doc: {error}")
        return 1
    with open(arguments.output + ".partial", "w") as stream:
        stream.write(text)
    os.replace(arguments.output + ".partial", arguments.output)
    print(f"skew_schedule_doc: written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
