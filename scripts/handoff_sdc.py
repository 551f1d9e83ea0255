import re
import sys
from pathlib import Path

USAGE = "handoff_sdc.py COMMITTED_SDC ARRIVALS STANDALONE_SDC [MODEL_SDC]"

DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+)((?: -max| -min)?) (-?[\d.]+) (.*)$")
REFERENCE = re.compile(r"^\s*set (\w+) \[at_mean_arrival (\w+)\]\s*$")
PROPAGATE = re.compile(r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock \[all_clocks\])\n\}\n", re.M)
FORBIDDEN = ("source", "at_mean_arrival", "mean_clock_arrival", "clock_tree_built", "{*}")
FILE_PATH = re.compile(r"(?:^|[\s{\"\[])(?:/|\./|\.\./|~/)\S")


def fail(reason):
    print(f"FAIL  {reason}")
    sys.exit(1)


def number(value):
    return f"{value:.2f}".rstrip("0").rstrip(".")


def main():
    if len(sys.argv) not in (4, 5):
        fail(USAGE)
    committed, arrivals_file, standalone = (Path(name) for name in sys.argv[1:4])
    model = Path(sys.argv[4]) if len(sys.argv) == 5 else None
    for path in (committed, arrivals_file):
        if not path.is_file():
            fail(f"cannot read {path}")

    arrivals = {}
    for line in arrivals_file.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            fail(f"{arrivals_file}: unparsed line '{line}'")
        arrivals[fields[0]] = {"max": float(fields[1]), "min": float(fields[2])}

    text, count = PROPAGATE.subn("# The port delays below include the arrival on the built clock trees.\n\\1\n", committed.read_text())
    if count != 1:
        fail(f"{committed}: no conditional set_propagated_clock to make unconditional")

    references = {}
    lines = []
    for line in text.splitlines():
        if line.strip() == "source /opt/signoff/sdc.tcl":
            continue
        match = REFERENCE.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in arrivals:
                fail(f"no mean arrival for {clock}")
            references[variable] = clock
            late, early = arrivals[clock]["max"], arrivals[clock]["min"]
            lines.append(f"# {clock} reaches its registers {number(late)} ps late and {number(early)} ps early after its port,")
            lines.append("# on the mean over every register clock pin at SS. Max delays below count from the late")
            lines.append("# arrival and min delays from the early one, input delays adding it and output delays")
            lines.append("# subtracting it.")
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

    for number_of_line, line in enumerate(lines, 1):
        code = line.split("#", 1)[0]
        for word in FORBIDDEN:
            if word in code:
                fail(f"{standalone}: line {number_of_line} still has '{word}': {line.strip()}")
        if FILE_PATH.search(code):
            fail(f"{standalone}: line {number_of_line} names a file: {line.strip()}")
    if not references:
        fail(f"{committed}: no at_mean_arrival reference found")

    standalone.write_text("\n".join(lines) + "\n")
    counted = ", ".join(f"{clock} {number(arrivals[clock]['max'])} and {number(arrivals[clock]['min'])} ps"
                        for clock in sorted(set(references.values())))
    print(f"wrote {standalone}: late and early arrivals {counted}")

    # The timing model is written without a driving cell: write_timing_model would count the clock
    # port's driver into every arc.
    if model:
        kept = [line for line in lines if not line.lstrip().startswith("set_driving_cell")]
        if len(kept) == len(lines):
            fail(f"{standalone}: no set_driving_cell to leave out of the model constraints")
        model.write_text("\n".join(kept) + "\n")
        print(f"wrote {model} without set_driving_cell")


main()
