#!/usr/bin/env python3
# Hold-buffer area document from the files of hold_stages.py

import argparse
import os
import sys
import textwrap

LEVELS = {"sienna_part": "Partition", "sienna_top": "Top"}
MODE_WORDS = {"func": "functional", "shift": "shift", "both": "both", "none": "no repair"}


class InputError(Exception):
    pass


def read_level(path):
    level = {"stages": [], "masters": []}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            kind = fields[0]
            if kind in ("level", "database") and len(fields) == 2:
                level[kind] = fields[1]
            elif kind in ("limit", "cells") and len(fields) == 2:
                level[kind] = float(fields[1])
            elif kind == "stage" and len(fields) == 7:
                name, mode, inserted, removed, kept, area = fields[1:]
                level["stages"].append({"name": name, "mode": mode, "inserted": int(inserted),
                                        "removed": int(removed), "kept": int(kept), "area": float(area)})
            elif kind == "master" and len(fields) == 3:
                level["masters"].append((fields[1], int(fields[2])))
            else:
                raise ValueError(kind)
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line '{line}'")
    for key in ("level", "database", "limit", "cells"):
        if key not in level:
            raise InputError(f"{path} gives no {key}")
    if level["level"] not in LEVELS or len(level["stages"]) < 2 or level["cells"] <= 0:
        raise InputError(f"{path} gives no known level with its stages and cell area")
    return level


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def paragraph(text):
    return textwrap.fill(text, width=88, break_long_words=False, break_on_hyphens=False)


def share(area, cells):
    return f"{100.0 * area / cells:.2f}%"


def level_section(level):
    title = LEVELS[level["level"]]
    cells = level["cells"]
    lines = [title, "-" * len(title), ""]
    rows = []
    for stage in level["stages"]:
        if stage["mode"] == "none" and not stage["inserted"] and not stage["removed"] and not stage["kept"]:
            continue
        if stage is level["stages"][0]:
            continue
        rows.append([f"``{stage['name']}``", MODE_WORDS[stage["mode"]], f"{stage['inserted']:,}",
                     f"{stage['removed']:,}", f"{stage['kept']:,}", f"{stage['area']:.1f}", share(stage["area"], cells)])
    totals = {}
    for stage in level["stages"]:
        count, area = totals.get(stage["mode"], (0, 0.0))
        totals[stage["mode"]] = (count + stage["kept"], area + stage["area"])
    for mode in ("func", "shift", "both"):
        if mode == "both" and not totals.get(mode, (0, 0.0))[0]:
            continue
        count, area = totals.get(mode, (0, 0.0))
        rows.append([f"{MODE_WORDS[mode]} {'modes' if mode == 'both' else 'mode'}", "", "", "", f"{count:,}",
                     f"{area:.1f}", share(area, cells)])
    count = sum(stage["kept"] for stage in level["stages"])
    area = sum(stage["area"] for stage in level["stages"])
    rows.append(["all", "", "", "", f"{count:,}", f"{area:.1f}", share(area, cells)])
    lines += [table(["Stage", "Mode", "Inserted", "Removed", "In final", "Area (um2)", "Share"], rows), ""]

    percent = 100.0 * area / cells
    verdict = "within" if percent <= level["limit"] else "over"
    masters = ", ".join(f"{number:,} ``{master}``"
                        for master, number in sorted(level["masters"], key=lambda item: -item[1]))
    base = level["stages"][0]
    text = (f"The final database, ``{os.path.basename(level['database'])}``, holds {count:,} hold buffers with "
            f"{area:.1f} um2 of the {cells:,.1f} um2 of standard cells, {percent:.2f}%, {verdict} the limit of "
            f"{level['limit']:g}%. " + (f"By cell they are {masters}. " if masters else ""))
    if base["inserted"]:
        text += (f"The placed database ``{base['name']}`` holds {base['inserted']:,} before the clock tree, and "
                 f"{base['kept']:,} of them remain.")
    else:
        text += f"The placed database ``{base['name']}`` holds none before the clock tree."
    untouched = [f"``{stage['name']}``" for stage in level["stages"][1:]
                 if stage["mode"] == "none" and not stage["inserted"] and not stage["removed"]]
    if untouched:
        text += f" {' and '.join(untouched)} {'changes' if len(untouched) == 1 else 'change'} none."
    lines += [paragraph(text), ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the hold-buffer area document")
    parser.add_argument("--run", required=True, help="the run that built the databases")
    parser.add_argument("--commit", required=True, help="the commit of that run")
    parser.add_argument("--output", required=True)
    parser.add_argument("levels", nargs="+", help="files of hold_stages.py, one a level")
    arguments = parser.parse_args()
    try:
        levels = [read_level(path) for path in arguments.levels]
        names = [level["level"] for level in levels]
        for name in LEVELS:
            if names.count(name) != 1:
                raise InputError(f"need exactly one file of {name}, got {names.count(name)}")
    except InputError as error:
        print(f"FAIL hold_buffers_doc: {error}")
        return 1
    levels.sort(key=lambda level: list(LEVELS).index(level["level"]))

    lines = [f".. Generated by scripts/hold_buffers_doc.py ('make doc-hold') from {arguments.run} at commit "
             f"{arguments.commit}.", "   Edit the generator or rerun it, not this file.", "",
             "Hold buffers", "============", ""]
    lines += [paragraph(
        "Hold in Sienna-MCC is repaired in the functional mode at the clock tree stage and on the global routes, "
        "and in scan shift at the shift stage that follows the clock tree and again on the global routes. The "
        "ECO after routing repairs only by threshold-voltage swaps. Hold buffers must stay within 10% of the "
        "standard-cell area of the partition and 8% of the top's own. A hold buffer is a cell that hold repair "
        "named ``hold*`` or one of the kit's ``HB`` delay cells, as ``check-hold-area`` counts them. Standard "
        "cells leave out macros, taps, fill and decap cells, and at the top the four partitions are blocks."), ""]
    lines += [paragraph(
        f"This page is generated by ``make doc-hold`` (``scripts/hold_stages.py`` and "
        f"``scripts/hold_buffers_doc.py``) from run {arguments.run}, commit {arguments.commit}. Each buffer of "
        "the final database is credited to the stage whose database first holds it, by comparing the instance "
        "lists of successive stage databases of the build, and its area is that of the final database. The "
        "mode is that of the stage, since each stage repairs hold in one mode. Removed counts the hold buffers "
        "of earlier stages that a stage took out."), ""]
    for level in levels:
        lines += level_section(level)
    text = "\n".join(lines).rstrip() + "\n"
    with open(arguments.output + ".partial", "w") as stream:
        stream.write(text)
    os.replace(arguments.output + ".partial", arguments.output)
    print(f"hold_buffers_doc: written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
