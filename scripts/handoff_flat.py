import re
import sys
from pathlib import Path

SLACK = re.compile(r"^slack (model|flat) +(SS|TT|FF) (derated|underated) +(\S+) +(setup|hold) +(-?\d+\.\d+) (\S+)$")
COLUMNS = [("model", "derated"), ("flat", "derated"), ("flat", "underated")]


def fail(reason):
    print(f"FAIL  {reason}")
    sys.exit(1)


def main():
    if len(sys.argv) < 2:
        fail("handoff_flat.py LOG...")

    slacks = {}
    rows = []
    for log in map(Path, sys.argv[1:]):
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
            key = (side, derate, corner, group, check)
            if key in slacks:
                fail(f"{log}: {' '.join(key)} given twice")
            slacks[key] = float(slack)
            if (corner, group, check) not in rows:
                rows.append((corner, group, check))
            found += 1
        if not found:
            fail(f"no slack lines in {log}")

    # every row needs the model and both flat readings
    for corner, group, check in rows:
        for side, derate in COLUMNS:
            if (side, derate, corner, group, check) not in slacks:
                fail(f"no {side} {derate} slack of {group} {check} at {corner}")

    print("worst slack per port group (ps), the model minus flat timing of the netlist with its SPEF")
    print(f"{'corner':<7}{'group':<17}{'check':<6}{'model':>9}{'flat':>9}{'flat':>11}{'model - flat':>14}{'model - flat':>14}")
    print(f"{'':<30}{'':>9}{'derated':>9}{'underated':>11}{'derated':>14}{'underated':>14}")
    for corner, group, check in rows:
        model, derated, underated = (slacks[(side, derate, corner, group, check)] for side, derate in COLUMNS)
        print(f"{corner:<7}{group:<17}{check:<6}{model:9.2f}{derated:9.2f}{underated:11.2f}"
              f"{model - derated:+14.2f}{model - underated:+14.2f}")


main()
