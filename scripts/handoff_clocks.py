import re
import sys
from pathlib import Path

CLOCKS = ["core_clk"] + [f"rx_clk_{lane}" for lane in range(8)] + ["tx_clk", "model_clk", "ring_clk"]
ARRIVALS = re.compile(r"^(\S+)\s+(\d+) sinks\s+min\s+(-?[\d.]+)\s+mean\s+(-?[\d.]+)\s+max\s+(-?[\d.]+) ps")
SKEW = re.compile(r"^(\S+)\s+skew\s+(-?[\d.]+) ps")


def fail(reason):
    print(f"FAIL  {reason}")
    sys.exit(1)


def read_report(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    figures = {}
    for line in path.read_text().splitlines():
        match = ARRIVALS.match(line)
        if match:
            clock, sinks, earliest, _, latest = match.groups()
            figures.setdefault(clock, {}).update(sinks=int(sinks), earliest=float(earliest), latest=float(latest))
        match = SKEW.match(line)
        if match:
            figures.setdefault(match.group(1), {})["skew"] = float(match.group(2))
    for clock in CLOCKS:
        if set(figures.get(clock, {})) != {"sinks", "earliest", "latest", "skew"}:
            fail(f"{path}: no arrivals or skew for {clock}")
    return figures


def read_tree(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    tree = {}
    for line in path.read_text().splitlines()[2:]:
        fields = line.split()
        if len(fields) != 8:
            fail(f"{path}: unparsed line '{line}'")
        clock = re.sub(r"\[(\d+)\]$", r"_\1", fields[0])
        tree[clock] = [int(field) for field in fields[1:]]
    for clock in CLOCKS:
        if clock not in tree:
            fail(f"{path}: no tree for {clock}")
    return tree


def main():
    if len(sys.argv) != 5:
        fail("handoff_clocks.py CLOCK_REPORT_SS CLOCK_REPORT_FF CLOCK_TREE OUT")
    slow, fast = read_report(Path(sys.argv[1])), read_report(Path(sys.argv[2]))
    tree = read_tree(Path(sys.argv[3]))

    heading = ["Clock", "Sinks", "Insertion SS (ps)", "Skew SS (ps)", "Insertion FF (ps)", "Skew FF (ps)",
               "Buffer levels", "Buffers", "Clock gates", "Dummy loads"]
    rows = []
    for clock in CLOCKS:
        sinks, low, high, buffers, gates, loads, _ = tree[clock]
        rows.append([clock, str(slow[clock]["sinks"]),
                     f"{slow[clock]['earliest']:.1f} to {slow[clock]['latest']:.1f}", f"{slow[clock]['skew']:.1f}",
                     f"{fast[clock]['earliest']:.1f} to {fast[clock]['latest']:.1f}", f"{fast[clock]['skew']:.1f}",
                     f"{low} to {high}", str(buffers), str(gates), str(loads)])
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
    rule = " ".join("=" * width for width in widths)
    lines = ["Clock trees", "===========", "",
             "Insertion is the earliest and latest arrival of the rising edge at the sinks (register, latch",
             "and macro clock pins) on the extracted database. Buffer levels count the buffers and inverters",
             "from the port to each sink.", "", rule,
             " ".join(text.ljust(width) for text, width in zip(heading, widths)), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    Path(sys.argv[4]).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[7:]))


main()
