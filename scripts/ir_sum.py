#!/usr/bin/env python3
# Static IR drop of the partition and the top added up

import json
import re
import sys

LIMIT_PCT = 3.0
PERCENT = re.compile(r"(-?\d+(?:\.\d+)?)\s*%")


class CheckError(Exception):
    pass


def rail_drops(path):
    """Drop in percent of the supply on each rail of one level's sign-off run.

    A figure or an item of the ir check for each rail gives its own drop.
    Where neither names a rail, the run's ir_drop_pct, its worst rail, stands for every rail.
    """
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")
    checks = report.get("checks", {})
    if "ir" not in checks or "ir" in report.get("not_run", []):
        raise CheckError(f"{path}: the ir check did not run")
    ir = checks["ir"]
    if ir.get("status") not in ("pass", "fail"):
        raise CheckError(f"{path}: the ir check ended '{ir.get('status')}'")

    drops = {}
    for key, value in ir.get("figures", {}).items():
        found = re.fullmatch(r"ir_drop_pct_(\w+)|ir_drop_(\w+)_pct", key)
        if found and isinstance(value, (int, float)):
            drops[found.group(1) or found.group(2)] = float(value)
    if drops:
        return report.get("name", path), drops, "by rail"
    for item in ir.get("items", []):
        rail = str(item.get("name", "")).split("/")[-1]
        found = PERCENT.search(str(item.get("text", "")))
        if rail and found:
            drops[rail] = float(found.group(1))
    if drops:
        return report.get("name", path), drops, "by rail"
    figure = ir.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if not isinstance(figure, (int, float)):
        raise CheckError(f"{path}: no drop by rail and no ir_drop_pct figure")
    return report.get("name", path), {"*": float(figure)}, "worst rail"


def main(paths):
    if len(paths) != 2:
        print("FAIL ir_sum: usage: ir_sum.py PARTITION/report.json TOP/report.json")
        return 1
    levels = []
    try:
        for path in paths:
            name, drops, source = rail_drops(path)
            listing = ", ".join(f"{rail} {drop:.2f}%" for rail, drop in sorted(drops.items()))
            print(f"ir_sum: {name}: {listing} ({source}, {path})")
            levels.append(drops)
    except CheckError as error:
        print(f"FAIL ir_sum: {error}")
        return 1

    # Pair the rails of the two levels
    rails = sorted((set(levels[0]) | set(levels[1])) - {"*"})
    failed = 0
    for rail in rails or ["*"]:
        parts = []
        for drops in levels:
            if rail in drops:
                parts.append(drops[rail])
            elif "*" in drops:
                parts.append(drops["*"])
            else:
                print(f"FAIL ir_sum: rail {rail} has no drop at one level")
                return 1
        total = sum(parts)
        ok = total <= LIMIT_PCT
        failed += not ok
        label = "every rail" if rail == "*" else rail
        print(f"{'PASS' if ok else 'FAIL'} ir_sum {label}: {parts[0]:.2f}% + {parts[1]:.2f}% = {total:.2f}%, "
              f"limit {LIMIT_PCT:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
