"""Slack of every timing item before and after an ECO, from two sign-off reports, as an RST table.

usage: python3 eco/eco1_timing_table.py BEFORE/report.json AFTER/report.json

Each item of the slack check (setup, hold, recovery, output setup and hold, pulse width and minimum
period, by mode and corner) is given in ps before and after, with the change. An item missing from
either report, or a value that cannot be read, stops the script.
"""
import json
import re
import sys


def items(path):
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("slack")
    if not check or not check.get("items"):
        sys.exit(f"{path}: no slack check with items")
    found = {}
    for item in check["items"]:
        value = re.match(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns", item.get("text", ""))
        if not value:
            sys.exit(f"{path}: unread slack item {item}")
        found[item["name"]] = (float(value.group(1)) * 1000, item["status"])
    return found


if len(sys.argv) != 3:
    sys.exit(__doc__)
before = items(sys.argv[1])
after = items(sys.argv[2])
if set(before) != set(after):
    sys.exit(f"the reports give different items: {sorted(set(before) ^ set(after))}")
print(".. list-table::")
print("   :header-rows: 1")
print()
for cell in ("Item (kind/mode/corner)", "Before (ps)", "After (ps)", "Change (ps)", "After"):
    print(f"   {'*' if cell.startswith('Item') else ' '} - {cell}")
for name in before:
    print(f"   * - {name}")
    print(f"     - {before[name][0]:+.1f}")
    print(f"     - {after[name][0]:+.1f}")
    print(f"     - {after[name][0] - before[name][0]:+.1f}")
    print(f"     - {after[name][1]}")
