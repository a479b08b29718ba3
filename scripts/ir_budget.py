#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT = 3.0             # percent of the supply, at 1.25 times the peak-workload power
POWER_SCALE = 1.25      # sign-off solves at the workload's own power, and static drop is linear in current
# Every rail that each level must report. The partition has no VDD, so the VDD sum is the top's
# alone unless the partition's report names it.
RAILS = ("VDD", "VDD_MAC", "VSS")
LEVEL_RAILS = {"kabru_mte": ("VDD", "VDD_MAC", "VSS"), "kabru_mac": ("VDD_MAC", "VSS")}
DROP = re.compile(r"^\s*([0-9]+(?:\.[0-9]+)?)\s*%")


# The drop of each net stands in the items of the ir check, one "drop/NET" item a net, as
# "1.2829 % (at most 1.6), 8.98 mV at ...".
def drops(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ValueError(f"{path} can't be read: {error}")
    if report.get("name") != level:
        raise ValueError(f"{path} is the report of {report.get('name')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not check.get("items"):
        raise ValueError(f"{path} has no ir check with items")
    found = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: can't read the drop of {name} from {item.get('text')!r}")
        found[name[5:]] = float(match.group(1))
    missing = [rail for rail in LEVEL_RAILS[level] if rail not in found]
    if missing:
        raise ValueError(f"{path} gives no drop for {' '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Adds the sign-off IR drop of both levels per rail at 1.25 times "
                                                 "the workload's power and holds each sum to 3%.")
    parser.add_argument("--top", required=True, help="sign-off report.json of kabru_mte")
    parser.add_argument("--mac", required=True, help="sign-off report.json of kabru_mac")
    args = parser.parse_args()

    try:
        levels = {"kabru_mte": drops(args.top, "kabru_mte"), "kabru_mac": drops(args.mac, "kabru_mac")}
    except ValueError as error:
        print(f"FAIL check-ir-budget {error}")
        return 1

    print(f"     {'rail':8} {'kabru_mte %':>12} {'kabru_mac %':>12} {'sum %':>8} {'x1.25 %':>8} {'limit %':>8}")
    sums = {}
    for rail in RAILS:
        parts = [levels[level].get(rail) for level in levels]
        total = sum(part for part in parts if part is not None)
        sums[rail] = total * POWER_SCALE
        cells = [f"{part:12.4f}" if part is not None else f"{'-':>12}" for part in parts]
        print(f"     {rail:8} {cells[0]} {cells[1]} {total:8.4f} {sums[rail]:8.3f} {LIMIT:8.1f}")

    figures = ", ".join(f"{rail} {value:.3f}%" for rail, value in sums.items())
    over = [rail for rail, value in sums.items() if value > LIMIT]
    if over:
        print(f"FAIL check-ir-budget {' '.join(over)} over {LIMIT:g}% at {POWER_SCALE:g} times the workload's power: {figures}")
        return 1
    print(f"PASS check-ir-budget static drop of both levels at {POWER_SCALE:g} times the workload's power: {figures} "
          f"(limit {LIMIT:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
