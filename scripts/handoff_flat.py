import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^slack (model|flat) +(SS|TT|FF) (derated|underated) +(\S+) +(setup|hold) +(-?\d+\.\d+) (\S+)$")
COLUMNS = [("model", "derated"), ("flat", "derated"), ("flat", "underated")]
CHECKS = ("setup", "hold")
BOUND_CORNERS = ("SS", "FF")


def fail(reason):
    print(f"FAIL  {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Timing model against flat timing, worst slack per port group.")
    parser.add_argument("--bound", type=float, required=True, help="most model slack allowed above derated flat, in ps")
    parser.add_argument("--corners", required=True, help="corners compared, SS and FF among them")
    parser.add_argument("--groups", required=True, help="port groups compared")
    parser.add_argument("logs", type=Path, nargs="+")
    options = parser.parse_args()
    corners, groups = options.corners.split(), options.groups.split()
    missing = [corner for corner in BOUND_CORNERS if corner not in corners]
    if missing:
        fail(f"no {' and '.join(missing)} among the corners compared")
    if not groups:
        fail("no port groups")

    slacks = {}
    for log in options.logs:
        if not log.is_file():
            fail(f"cannot read {log}")
        found = 0
        for line in log.read_text().splitlines():
            if line.startswith(("FAIL", "Error")):
                fail(f"{log}: {line}")
            match = SLACK.match(line)
            if not match:
                if line.startswith("slack "):
                    fail(f"{log}: unparsed line '{line}'")
                continue
            side, corner, derate, group, check, slack, _ = match.groups()
            if corner not in corners or group not in groups:
                fail(f"{log}: {group} at {corner} was not asked for")
            key = (side, derate, corner, group, check)
            if key in slacks:
                fail(f"{log}: {' '.join(key)} given twice")
            slacks[key] = float(slack)
            found += 1
        if not found:
            fail(f"no slack lines in {log}")

    # every group and check at every corner needs the model and both flat readings
    rows = [(corner, group, check) for corner in corners for group in groups for check in CHECKS]
    for corner, group, check in rows:
        for side, derate in COLUMNS:
            if (side, derate, corner, group, check) not in slacks:
                fail(f"no {side} {derate} slack of {group} {check} at {corner}")

    print("worst slack per port group (ps), the model minus flat timing of the netlist with its SPEF")
    print(f"{'corner':<7}{'group':<17}{'check':<6}{'model':>9}{'flat':>9}{'flat':>11}{'model - flat':>14}{'model - flat':>14}")
    print(f"{'':<30}{'':>9}{'derated':>9}{'underated':>11}{'derated':>14}{'underated':>14}")
    excess = {}
    for corner, group, check in rows:
        model, derated, underated = (slacks[(side, derate, corner, group, check)] for side, derate in COLUMNS)
        excess[(corner, group, check)] = model - derated
        over = "  over" if corner in BOUND_CORNERS and model - derated > options.bound else ""
        print(f"{corner:<7}{group:<17}{check:<6}{model:9.2f}{derated:9.2f}{underated:11.2f}"
              f"{model - derated:+14.2f}{model - underated:+14.2f}{over}")

    bounded = {row: value for row, value in excess.items() if row[0] in BOUND_CORNERS}
    over = sorted((row for row, value in bounded.items() if value > options.bound), key=lambda row: -bounded[row])
    worst = max(bounded, key=bounded.get)
    least = min(bounded, key=bounded.get)
    if over:
        fail(f"{len(over)} of {len(bounded)} port group checks at {' and '.join(BOUND_CORNERS)} read more than "
             f"{options.bound} ps above derated flat timing, up to {bounded[worst]:+.2f} ps ({' '.join(worst)})")
    print(f"PASS  every port group at {' and '.join(BOUND_CORNERS)} within {options.bound} ps above derated flat timing: "
          f"model minus flat from {bounded[least]:+.2f} ({' '.join(least)}) to {bounded[worst]:+.2f} ps ({' '.join(worst)})")


main()
