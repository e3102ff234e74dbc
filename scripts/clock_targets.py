#!/usr/bin/env python3
# Clock insertion, skew and scheduled offsets

import argparse
import math
import statistics
import sys

# Limits in ps
PART_CLOCKS = ("ch_clk", "mrg_clk")
PART_INSERTION = 350.0
MERGE_INSERTION = 595.0
PART_SKEW = {"ch_clk": 80.0}
MERGE_SKEW = 100.0
OFFSET_FROM_NOMINAL = 150.0
OFFSET_FROM_PLAN = 20.0
MERGE_CLOCK = "mrg_clk"

# Allocation of the mrg_clk limit in ps
# These guide the tree design and are reported beside the limit, never judged.
# Hold across the levels is judged by the flat timing check.
MERGE_PART_SKEW = 30.0
MERGE_PIN_SPREAD = 15.0
MERGE_TOP_SKEW = 30.0
MERGE_TOP_EARLY = (0.0, 20.0)


class CheckError(Exception):
    pass


class Arrivals:
    """One timing session's clock arrivals, read from a file of clock_arrivals.tcl."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.corner = None
        self.role = None
        self.parasitics = None
        self.blocks = []
        self.groups = {}
        self.sinks = []
        try:
            with open(path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            try:
                self.take(fields)
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        if self.design is None or self.corner is None:
            raise CheckError(f"{path} names no design and corner")
        if self.parasitics in (None, "", "none"):
            raise CheckError(f"{path} was timed without extracted parasitics")
        if not any(sink[1] in ("register", "macro") for sink in self.sinks):
            raise CheckError(f"{path} holds no clock sink")

    def take(self, fields):
        kind = fields[0]
        if kind == "top" and len(fields) == 5:
            self.design, _, self.corner, self.role = fields[1:]
        elif kind == "parasitics" and len(fields) == 2:
            self.parasitics = fields[1]
        elif kind == "block" and len(fields) == 2:
            self.blocks.append(fields[1])
        elif kind == "group" and len(fields) == 5:
            name, clock, offset, pin = fields[1:]
            group = self.groups.setdefault(name, {"clock": clock, "offset": float(offset), "pins": []})
            if group["clock"] != clock or group["offset"] != float(offset):
                raise ValueError(name)
            group["pins"].append(pin)
        elif kind == "sink" and len(fields) == 5:
            clock, sink_kind, arrival, pin = fields[1:]
            if sink_kind not in ("register", "macro", "entry") or not math.isfinite(float(arrival)):
                raise ValueError(sink_kind)
            self.sinks.append((clock, sink_kind, float(arrival), pin))
        else:
            raise ValueError(kind)

    def level_of(self, pin):
        """The block copy that holds a pin, or an empty string for the level's own."""
        for block in self.blocks:
            if pin.startswith(block + "/"):
                return block
        return ""

    def scheduled(self):
        return {pin for group in self.groups.values() for pin in group["pins"]}

    def select(self, clock, level=None, kinds=("register", "macro"), unscheduled=False):
        skip = self.scheduled() if unscheduled else set()
        return [(arrival, pin) for sink_clock, kind, arrival, pin in self.sinks
                if sink_clock == clock and kind in kinds and pin not in skip
                and (level is None or self.level_of(pin) == level)]

    def label(self):
        return f"{self.design} {self.corner}"


class Verdicts:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0
        self.reported = 0

    def judge(self, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {self.name} {text}")

    def fail(self, text):
        self.judge(False, text)

    def note(self, text):
        self.reported += 1
        print(f"note: {self.name} {text}")

    def finish(self):
        reported = f", {self.reported} reported only" if self.reported else ""
        print(f"clock_targets: {self.name}: {self.passed} passed, {self.failed} failed{reported}")
        return 0 if self.passed and not self.failed else 1


def spread(values):
    return max(values) - min(values)


def worst_pin(sinks, largest=True):
    arrival, pin = (max if largest else min)(sinks)
    return f"{pin} at {arrival:.1f} ps"


def need(sinks, what, session):
    if not sinks:
        raise CheckError(f"{session.path}: no {what}")
    return sinks


def against(value, allocated):
    return f"allocated {allocated:g}, {'within' if value <= allocated else 'over'}"


def insertion(parts, flats, verdicts):
    for part in parts:
        for clock in PART_CLOCKS:
            sinks = need(part.select(clock), f"{clock} sinks", part)
            latest = max(arrival for arrival, _ in sinks)
            verdicts.judge(latest <= PART_INSERTION,
                           f"{part.label()} {clock}: {latest:.1f} ps at most, limit {PART_INSERTION:g} "
                           f"({len(sinks)} sinks, latest {worst_pin(sinks)})")
    for flat in flats:
        need(flat.blocks, "block copies", flat)
        sinks = [sink for block in flat.blocks for sink in flat.select(MERGE_CLOCK, level=block)]
        need(sinks, f"{MERGE_CLOCK} sinks in the blocks", flat)
        latest = max(arrival for arrival, _ in sinks)
        own = flat.select(MERGE_CLOCK, level="")
        own_text = f", the top's own sinks {max(a for a, _ in own):.1f} ps at most" if own else ""
        verdicts.judge(latest <= MERGE_INSERTION,
                       f"{flat.label()} {MERGE_CLOCK} from the top's root to block sinks: {latest:.1f} ps at most, "
                       f"limit {MERGE_INSERTION:g} (latest {worst_pin(sinks)}{own_text})")


def skew(parts, flats, verdicts):
    for part in parts:
        for clock, limit in sorted(PART_SKEW.items()):
            sinks = need(part.select(clock, unscheduled=True), f"unscheduled {clock} sinks", part)
            arrivals = [arrival for arrival, _ in sinks]
            verdicts.judge(spread(arrivals) <= limit,
                           f"{part.label()} {clock} unscheduled sinks: {spread(arrivals):.1f} ps, limit {limit:g} "
                           f"({len(sinks)} sinks, {min(arrivals):.1f} to {max(arrivals):.1f} ps, "
                           f"earliest {worst_pin(sinks, False)}, latest {worst_pin(sinks)})")
        sinks = need(part.select(MERGE_CLOCK, unscheduled=True), f"unscheduled {MERGE_CLOCK} sinks", part)
        arrivals = [arrival for arrival, _ in sinks]
        verdicts.note(f"{part.label()} {MERGE_CLOCK} unscheduled sinks: {spread(arrivals):.1f} ps, "
                      f"{against(spread(arrivals), MERGE_PART_SKEW)} ({len(sinks)} sinks, "
                      f"{min(arrivals):.1f} to {max(arrivals):.1f} ps)")

    # Fail for a corner without a flat session
    for role in ("slow", "fast") if flats else ():
        if not any(flat.role == role for flat in flats):
            verdicts.fail(f"no flat session at the {role} corner")

    for flat in flats:
        need(flat.blocks, "block copies", flat)

        # Every unscheduled sink across the levels
        own = need(flat.select(MERGE_CLOCK, level="", unscheduled=True),
                   f"unscheduled {MERGE_CLOCK} sinks at the top", flat)
        copies = {block: need(flat.select(MERGE_CLOCK, level=block, unscheduled=True),
                              f"unscheduled {MERGE_CLOCK} sinks in {block}", flat)
                  for block in flat.blocks}
        every = own + [sink for sinks in copies.values() for sink in sinks]
        arrivals = [arrival for arrival, _ in every]
        verdicts.judge(spread(arrivals) <= MERGE_SKEW,
                       f"{flat.label()} {MERGE_CLOCK} across the levels: {spread(arrivals):.1f} ps, limit {MERGE_SKEW:g} "
                       f"({len(every)} sinks, {min(arrivals):.1f} to {max(arrivals):.1f} ps, "
                       f"earliest {worst_pin(every, False)}, latest {worst_pin(every)})")

        # Allocation within the spread
        spreads = {block: spread([arrival for arrival, _ in sinks]) for block, sinks in copies.items()}
        widest = max(spreads, key=spreads.get)
        listing = ", ".join(f"{block} {value:.1f}" for block, value in spreads.items())
        verdicts.note(f"{flat.label()} {MERGE_CLOCK} partitions' own unscheduled sinks: {spreads[widest]:.1f} ps "
                      f"at most, {against(spreads[widest], MERGE_PART_SKEW)} ({listing} ps; {widest} from "
                      f"{worst_pin(copies[widest], False)} to {worst_pin(copies[widest])})")

        entries = {}
        for block in flat.blocks:
            sinks = need(flat.select(MERGE_CLOCK, level=block, kinds=("entry",)),
                         f"{MERGE_CLOCK} entry cell in {block}", flat)
            entries[block] = statistics.fmean(arrival for arrival, _ in sinks)
        listing = ", ".join(f"{block} {arrival:.1f}" for block, arrival in entries.items())
        verdicts.note(f"{flat.label()} {MERGE_CLOCK} at the block pins: {spread(entries.values()):.1f} ps, "
                      f"{against(spread(entries.values()), MERGE_PIN_SPREAD)} ({listing} ps)")

        own_arrivals = [arrival for arrival, _ in own]
        verdicts.note(f"{flat.label()} {MERGE_CLOCK} top's own unscheduled sinks: {spread(own_arrivals):.1f} ps, "
                      f"{against(spread(own_arrivals), MERGE_TOP_SKEW)} ({len(own)} sinks, "
                      f"{min(own_arrivals):.1f} to {max(own_arrivals):.1f} ps)")

        block_arrivals = [arrival for sinks in copies.values() for arrival, _ in sinks]
        early = statistics.fmean(block_arrivals) - statistics.fmean(own_arrivals)
        low, high = MERGE_TOP_EARLY
        verdicts.note(f"{flat.label()} {MERGE_CLOCK} top's sinks {early:.1f} ps early against the blocks' sinks, "
                      f"allocated {low:g} to {high:g}, {'within' if low <= early <= high else 'outside'} "
                      f"(means {statistics.fmean(own_arrivals):.1f} and {statistics.fmean(block_arrivals):.1f} ps)")


def block_pin_arrival(session, pin, clock):
    """Arrival at a block copy's clock pin, taken at the cells that it feeds."""
    block, _, port = pin.rpartition("/")
    if block not in session.blocks or "/" in port:
        return None
    entries = session.select(clock, level=block, kinds=("entry",))
    return statistics.fmean(arrival for arrival, _ in entries) if entries else None


def group_offsets(session, own_groups):
    """Achieved offset of each group from its level's mean register arrival.

    A group of block clock pins sits at the level that holds the blocks, and
    its arrival is that at the cells behind each pin.
    """
    results = []
    for name, group in sorted(own_groups.items()):
        clock = group["clock"]
        arrivals = {pin: arrival for sink_clock, kind, arrival, pin in session.sinks
                    if sink_clock == clock and kind != "entry"}
        block_pins = all(pin not in arrivals and block_pin_arrival(session, pin, clock) is not None
                         for pin in group["pins"])
        if block_pins:
            arrivals = {pin: block_pin_arrival(session, pin, clock) for pin in group["pins"]}
        missing = [pin for pin in group["pins"] if pin not in arrivals]
        if missing:
            raise CheckError(f"{session.path}: {clock} reaches no rising edge at {missing[0]} of group {name}")
        level = "" if block_pins else session.level_of(group["pins"][0])
        registers = need(session.select(clock, level=level, kinds=("register",)), f"{clock} registers", session)
        mean = statistics.fmean(arrival for arrival, _ in registers)
        achieved = statistics.fmean(arrivals[pin] for pin in group["pins"]) - mean
        results.append((name, clock, group["offset"], achieved, mean, block_pins))
    return results


def schedule(parts, flats, verdicts):
    # Block groups are judged on the block's own sessions, the top's on the flat ones.
    # Groups of block clock pins set the delivery to the blocks, which the skew
    # check judges in the spread across the levels, so they are only reported here.
    sessions = [(part, part.groups) for part in parts]
    sessions += [(flat, {name: group for name, group in flat.groups.items()
                         if not flat.level_of(group["pins"][0]) or group["pins"][0].count("/") == 1})
                 for flat in flats]
    for session, own_groups in sessions:
        offsets = group_offsets(session, own_groups)
        if not [offset for offset in offsets if not offset[5]]:
            verdicts.fail(f"{session.label()}: no scheduled group at this level")
        for name, clock, plan, achieved, mean, block_pins in offsets:
            if block_pins:
                verdicts.note(f"{session.label()} {name} on {clock}: planned {plan:+.0f} ps, achieved "
                              f"{achieved:+.1f} ps at the block pins against the level's registers ({mean:.1f} ps), "
                              f"judged by the skew check")
                continue
            slow = session.role == "slow"
            ok = abs(achieved) <= OFFSET_FROM_NOMINAL and (not slow or abs(achieved - plan) <= OFFSET_FROM_PLAN)
            rule = f"within {OFFSET_FROM_PLAN:g} of plan and {OFFSET_FROM_NOMINAL:g} of nominal" if slow \
                else f"within {OFFSET_FROM_NOMINAL:g} of nominal"
            verdicts.judge(ok, f"{session.label()} {name} on {clock}: planned {plan:+.0f} ps, achieved {achieved:+.1f} ps "
                               f"({achieved - plan:+.1f} from plan), {rule}; register mean {mean:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description="Clock targets from clock_arrivals.tcl files")
    parser.add_argument("target", choices=["insertion", "skew", "schedule"])
    parser.add_argument("--part", nargs="+", default=[], help="the partition's own sessions, one a corner")
    parser.add_argument("--flat", nargs="+", default=[], help="flat sessions of the top, one a corner")
    arguments = parser.parse_args()
    verdicts = Verdicts(arguments.target)
    try:
        # Judge what was given, and fail for a level without sessions
        for option, paths in (("--part", arguments.part), ("--flat", arguments.flat)):
            if not paths:
                verdicts.fail(f"no sessions given with {option}")
        parts = [Arrivals(path) for path in arguments.part]
        flats = [Arrivals(path) for path in arguments.flat]
        for session in parts + flats:
            print(f"clock_targets: {session.path}: {session.label()}, {len(session.sinks)} sinks, "
                  f"{len(session.groups)} groups, parasitics {session.parasitics}")
        {"insertion": insertion, "skew": skew, "schedule": schedule}[arguments.target](parts, flats, verdicts)
    except CheckError as error:
        verdicts.fail(str(error))
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
