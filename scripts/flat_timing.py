#!/usr/bin/env python3
# Flat slack of the top with its partitions

import sys


class CheckError(Exception):
    pass


def read_table(path):
    """Rows of mode, corner, clock and four slack figures from timing_session.tcl."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    parasitics = None
    rows = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0] == "parasitics" and len(fields) == 2:
            parasitics = fields[1]
            continue
        if len(fields) != 7:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        figures = []
        for field in fields[3:]:
            if field == "-":
                figures.append(None)
                continue
            try:
                figures.append(float(field))
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed figure '{field}'")
        rows.append((fields[0], fields[1], fields[2], figures))
    if parasitics in (None, "none"):
        raise CheckError(f"{path} was timed without extracted parasitics")
    if not any(row[2] == "all" for row in rows) or len(rows) < 2:
        raise CheckError(f"{path} has no slack by clock and in all")
    return parasitics, rows


def main(paths):
    if not paths:
        print("FAIL flat_timing: no slack tables given")
        return 1
    passed = 0
    failed = 0
    print(f"{'mode':6s} {'corner':6s} {'clock':9s} {'setup WNS':>10s} {'setup TNS':>11s} {'hold WNS':>10s} {'hold TNS':>11s}")
    for path in paths:
        try:
            parasitics, rows = read_table(path)
        except CheckError as error:
            print(f"FAIL flat_timing: {error}")
            failed += 1
            continue
        for mode, corner, clock, figures in rows:
            text = [("-" if value is None else f"{value:.1f}") for value in figures]
            print(f"{mode:6s} {corner:6s} {clock:9s} {text[0]:>10s} {text[1]:>11s} {text[2]:>10s} {text[3]:>11s}")
            setup_wns, _, hold_wns, _ = figures
            if setup_wns is None and hold_wns is None:
                print(f"FAIL flat_timing: {mode} {corner} {clock} has no timed path")
                failed += 1
                continue
            misses = [name for name, value in (("setup", setup_wns), ("hold", hold_wns))
                      if value is not None and value < 0]
            if misses:
                print(f"FAIL flat_timing: {mode} {corner} {clock} negative {' and '.join(misses)} slack")
                failed += 1
            else:
                passed += 1
    verdict = "PASS" if passed and not failed else "FAIL"
    print(f"{verdict} flat_timing: {passed} clock rows met, {failed} failed, over {len(paths)} sessions")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
