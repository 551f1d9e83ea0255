"""Clock arrival growth from one database to another, per sink and per driving net.

Reads two files written by scripts/clock_report.tcl with ARRIVALS set (lines: clock, arrival in
ps, sink pin, clock net, the net's driver) and prints, for one clock, the change in arrival of
every sink found in both, summed up by the driver of the sink's net, and the latest sinks of each.
Used as: python3 clock_growth.py BEFORE AFTER [CLOCK] [ROWS]
"""
import sys
from collections import defaultdict


def read(path, clock):
    sinks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"FAIL  {path}:{number}: unreadable line: {line.strip()}")
            if fields[0] == clock:
                sinks[fields[2]] = (float(fields[1]), fields[3], fields[4])
    if not sinks:
        sys.exit(f"FAIL  {path} has no sink of {clock}")
    return sinks


def main():
    if len(sys.argv) < 3:
        sys.exit("FAIL  usage: clock_growth.py BEFORE AFTER [CLOCK] [ROWS]")
    clock = sys.argv[3] if len(sys.argv) > 3 else "core_clk"
    rows = int(sys.argv[4]) if len(sys.argv) > 4 else 15
    before, after = read(sys.argv[1], clock), read(sys.argv[2], clock)
    common = sorted(set(before) & set(after))
    print(f"{clock}: {len(before)} sinks before, {len(after)} after, {len(common)} in both")
    for label, sinks in (("before", before), ("after", after)):
        times = sorted(value[0] for value in sinks.values())
        print(f"{label:7s} earliest {times[0]:7.1f}  mean {sum(times) / len(times):7.1f}  latest {times[-1]:7.1f}  skew {times[-1] - times[0]:6.1f} ps")
    deltas = sorted(after[pin][0] - before[pin][0] for pin in common)
    middle = deltas[len(deltas) // 2]
    print(f"growth  least {deltas[0]:6.1f}  median {middle:6.1f}  most {deltas[-1]:6.1f} ps")
    # core_clk's branches by the names of their leaf drivers (see flow/cts_pre.tcl)
    branches = defaultdict(list)
    for pin in common:
        driver = after[pin][2]
        branch = "west band" if "trunk_west" in driver else "transmit FIFO entries" if "entry_clk" in driver else "root tree and the rest"
        branches[branch].append((before[pin][0], after[pin][0]))
    print(f"\n{'branch':24s} {'sinks':>6s} {'before':>15s} {'after':>15s} {'mean change':>11s}")
    for branch, entries in sorted(branches.items()):
        first = [entry[0] for entry in entries]
        second = [entry[1] for entry in entries]
        change = sum(b - a for a, b in entries) / len(entries)
        print(f"{branch:24s} {len(entries):6d} {min(first):6.1f} to {max(first):5.1f} {min(second):6.1f} to {max(second):5.1f} {change:+11.1f}")
    groups = defaultdict(list)
    for pin in common:
        groups[after[pin][2]].append((after[pin][0] - before[pin][0], after[pin][0], pin))
    print(f"\ndrivers by mean growth (after's drivers), the {rows} largest")
    print(f"{'driver':60s} {'sinks':>5s} {'growth':>7s} {'latest':>7s}")
    ranked = sorted(groups.items(), key=lambda item: -sum(entry[0] for entry in item[1]) / len(item[1]))
    for driver, entries in ranked[:rows]:
        mean = sum(entry[0] for entry in entries) / len(entries)
        print(f"{driver:60s} {len(entries):5d} {mean:7.1f} {max(entry[1] for entry in entries):7.1f}")
    for label, sinks in (("before", before), ("after", after)):
        print(f"\nlatest sinks {label}")
        for pin, (time, net, driver) in sorted(sinks.items(), key=lambda item: -item[1][0])[:rows]:
            other = (after if label == "before" else before).get(pin)
            change = f"{after[pin][0] - before[pin][0]:+7.1f}" if other else "      -"
            print(f"{time:7.1f} {change} {pin} ({driver})")


main()
