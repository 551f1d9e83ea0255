import argparse
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+)((?: -max| -min)?) (-?[\d.]+) (.*)$")
REFERENCE = re.compile(r"^\s*set (\w+) \[at_mean_arrival (\w+)\]\s*$")
PROPAGATE = re.compile(r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock \[all_clocks\])\n\}\n", re.M)
FORBIDDEN = ("source", "at_mean_arrival", "mean_clock_arrival", "clock_tree_built", "{*}")
FILE_PATH = re.compile(r"(?:^|[\s{\"\[])(?:/|\./|\.\./|~/)\S")
CORNERS = ("SS", "TT", "FF")


def fail(reason):
    print(f"FAIL  {reason}")
    sys.exit(1)


def number(value):
    return f"{value:.2f}".rstrip("0").rstrip(".")


def read_arrivals(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    corner = None
    means, references = {}, {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "corner" and corner is None:
            corner = fields[1]
        elif len(fields) == 4 and fields[0] == "mean":
            means[fields[1]] = {"max": float(fields[2]), "min": float(fields[3])}
        elif len(fields) == 5 and fields[0] == "reference":
            references[fields[1]] = {"pin": fields[2], "max": float(fields[3]), "min": float(fields[4])}
        else:
            fail(f"{path}: unparsed line '{line}'")
    if corner not in CORNERS:
        fail(f"{path}: no corner line")
    return corner, {"means": means, "references": references}


def main():
    parser = argparse.ArgumentParser(description="Standalone constraints from the committed ones, one file a corner.")
    parser.add_argument("--numeric", action="store_true",
                        help="count from the mean arrival over every register instead, the earlier form")
    parser.add_argument("--model", type=Path,
                        help="also write the SS mean form without set_driving_cell, for write_timing_model")
    parser.add_argument("committed", type=Path)
    parser.add_argument("standalone", help="file to write, {corner} standing for ss, tt or ff")
    parser.add_argument("arrivals", type=Path, nargs="+", help="arrivals of a corner from handoff_arrival.tcl")
    options = parser.parse_args()

    if not options.committed.is_file():
        fail(f"cannot read {options.committed}")
    corners = {}
    for path in options.arrivals:
        corner, data = read_arrivals(path)
        if corner in corners:
            fail(f"{path}: corner {corner} given twice")
        corners[corner] = data
    if len(corners) > 1 and "{corner}" not in options.standalone:
        fail(f"{options.standalone} has no {{corner}} for the files of {' '.join(corners)}")
    if options.model and "SS" not in corners:
        fail("no SS arrivals for the model constraints")

    text, count = PROPAGATE.subn("# The port delays below include the arrival on the built clock trees.\n\\1\n",
                                 options.committed.read_text())
    if count != 1:
        fail(f"{options.committed}: no conditional set_propagated_clock to make unconditional")

    # at_mean_arrival variables and their clocks
    references = {}
    for line in text.splitlines():
        match = REFERENCE.match(line)
        if match:
            references[match.group(1)] = match.group(2)
    if not references:
        fail(f"{options.committed}: no at_mean_arrival reference found")
    clocks = sorted(set(references.values()))

    for corner, data in corners.items():
        path = Path(options.standalone.format(corner=corner.lower()))
        arrivals = {}
        for clock in clocks:
            if clock not in data["means" if options.numeric else "references"]:
                fail(f"no {'mean' if options.numeric else 'reference'} arrival for {clock} at {corner}")
            arrivals[clock] = data["means" if options.numeric else "references"][clock]
        write_checked(path, write_form(options.committed, text, references, corner, arrivals, options.numeric))
        counted = ", ".join(f"{clock} {number(arrivals[clock]['max'])} and {number(arrivals[clock]['min'])} ps" for clock in clocks)
        source = "mean" if options.numeric else "reference register's"
        print(f"wrote {path}: {source} late and early arrivals at {corner} {counted}")

    # The timing model is written without a driving cell: write_timing_model would count the clock
    # port's driver into every arc.
    if options.model:
        numeric = write_form(options.committed, text, references, "SS", corners["SS"]["means"], True)
        kept = [line for line in numeric if not line.lstrip().startswith("set_driving_cell")]
        if len(kept) == len(numeric):
            fail(f"{options.committed}: no set_driving_cell to leave out of the model constraints")
        write_checked(options.model, kept)
        print(f"wrote {options.model} without set_driving_cell")


# The committed lines with each at_mean_arrival budget written out as a plain value: max delays
# count from the late arrival and min delays from the early one, input delays adding it and output
# delays subtracting it.
def write_form(committed, text, references, corner, arrivals, mean):
    lines = []
    for line in text.splitlines():
        if line.strip() == "source /opt/signoff/sdc.tcl":
            continue
        match = REFERENCE.match(line)
        if match:
            clock = match.group(2)
            late, early = number(arrivals[clock]["max"]), number(arrivals[clock]["min"])
            if mean:
                lines.append(f"# {clock} reaches its registers {late} ps late and {early} ps early after its port,")
                lines.append(f"# on the mean over every register clock pin at {corner}. Max delays below count from the late")
                lines.append("# arrival and min delays from the early one, input delays adding it and output delays")
                lines.append("# subtracting it.")
            else:
                lines.append(f"# At {corner} the committed constraints count {clock} budgets from {arrivals[clock]['pin']},")
                lines.append(f"# which the clock reaches {late} ps late and {early} ps early after its port. Max delays below")
                lines.append("# count from the late arrival and min delays from the early one, input delays adding it and")
                lines.append("# output delays subtracting it.")
            continue
        match = DELAY.match(line)
        if match:
            indent, command, variable, side, value, rest = match.groups()
            if variable not in references:
                fail(f"{committed}: {variable} is not set from at_mean_arrival")
            clock = references[variable]
            sign = 1 if command == "set_input_delay" else -1
            for delay in ([side.strip()[1:]] if side else ["max", "min"]):
                shifted = float(value) + sign * arrivals[clock][delay]
                lines.append(f"{indent}{command} -clock {clock} -{delay} {number(shifted)} {rest}")
            continue
        lines.append(line)
    return lines


def write_checked(path, lines):
    for number_of_line, line in enumerate(lines, 1):
        code = line.split("#", 1)[0]
        for word in FORBIDDEN:
            if word in code:
                fail(f"{path}: line {number_of_line} still has '{word}': {line.strip()}")
        if FILE_PATH.search(code):
            fail(f"{path}: line {number_of_line} names a file: {line.strip()}")
    path.write_text("\n".join(lines) + "\n")


main()
