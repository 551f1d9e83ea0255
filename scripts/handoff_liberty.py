import re
import sys
from pathlib import Path

USAGE = "handoff_liberty.py LIBERTY | handoff_liberty.py LIBERTY FLAT_SLACKS MODEL_SLACKS LATE EARLY"
EDGES = ("setup rise", "setup fall", "hold rise", "hold fall")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;", re.M)
TABLE = re.compile(r"^(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\([^)]*\)\s*\{", re.M)
VALUES = re.compile(r"values\s*\(([^;]*)\)\s*;")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def fail(reason):
    print(f"FAIL  {reason}")
    sys.exit(1)


def main():
    if len(sys.argv) == 2:
        supplies(Path(sys.argv[1]))
    elif len(sys.argv) == 6:
        derate(*(Path(name) for name in sys.argv[1:]))
    else:
        fail(USAGE)


def supplies(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    text = path.read_text()

    # write_timing_model gives the supplies as plain input pins, which the netlist without supplies
    # leaves unconnected. They become supply pins of the library's nominal voltage.
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", text, re.M)
    if not voltage:
        fail(f"{path}: no nom_voltage")
    supplies = {"VDD": ("primary_power", voltage.group(1)), "VSS": ("primary_ground", "0")}
    for name, (kind, _) in supplies.items():
        pattern = re.compile(r'^(\s*)pin\("' + name + r'"\) \{\n\s*direction : input;\n\s*capacitance : 0\.0000;\n\s*\}\n', re.M)
        text, count = pattern.subn(lambda match: f'{match.group(1)}pg_pin("{name}") {{\n{match.group(1)}  voltage_name : {name};\n'
                                   f'{match.group(1)}  pg_type : {kind};\n{match.group(1)}}}\n', text)
        if count != 1:
            fail(f"{path}: {count} plain pins {name}, expected one")
    maps = "".join(f"  voltage_map({name}, {value});\n" for name, (_, value) in supplies.items())
    text, count = re.subn(r"^(\s*nom_voltage\s*:.*\n)", lambda match: match.group(1) + maps, text, count=1, flags=re.M)
    path.write_text(text)
    print(f"{path}: VDD ({voltage.group(1)} V) and VSS as supply pins")


# port setup-rise setup-fall hold-rise hold-fall, in ps or INF
def read_slacks(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5 or any(not (NUMBER.fullmatch(field) or field == "INF") for field in fields[1:]):
            fail(f"{path}: unparsed line '{line}'")
        if fields[0] in slacks:
            fail(f"{path}: {fields[0]} given twice")
        slacks[fields[0]] = dict(zip(EDGES, (None if field == "INF" else float(field) for field in fields[1:])))
    if not slacks:
        fail(f"{path}: no ports")
    return slacks


def closing_brace(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    fail("unbalanced braces in the Liberty")


def shift_tables(group, names, amount):
    pieces = []
    position = 0
    shifted = 0
    for match in TABLE.finditer(group):
        if match.group(2) not in names or match.start() < position:
            continue
        end = closing_brace(group, match.end() - 1)
        table = group[match.start():end + 1]
        values = VALUES.search(table)
        if not values:
            fail(f"{match.group(2)} without values")
        numbers = NUMBER.sub(lambda number: f"{float(number.group(0)) + amount:.5f}", values.group(1))
        table = table[:values.start(1)] + numbers + table[values.end(1):]
        pieces.append(group[position:match.start()] + table)
        position = end + 1
        shifted += 1
    pieces.append(group[position:])
    return "".join(pieces), shifted


# Arcs moved to the block's derated slacks. Each setup and hold arc of an input grows by what the
# model reads above the block at that pin and data edge. Each clock-to-output arc grows by the
# setup excess in the late view and shrinks by the hold excess in the early view, since one arc
# cannot be late for setup and early for hold.
def derate(written, flat_path, model_path, late_path, early_path):
    if not written.is_file():
        fail(f"cannot read {written}")
    text = written.read_text()
    flat = read_slacks(flat_path)
    model = read_slacks(model_path)
    library = re.search(r"^library\s*\(\s*(\w+)\s*\)", text, re.M)
    if not library:
        fail(f"{written}: no library name")

    # An arc on an edge that neither side times (scan_out, false paths in func) stays as written.
    untimed = set()

    def excess(pin, edge):
        block, top = flat.get(pin, {}).get(edge), model.get(pin, {}).get(edge)
        if block is None and top is None:
            untimed.add(f"{pin} {edge}")
            return 0.0
        if block is None or top is None:
            fail(f"{pin}: an arc for {edge}, which {flat_path if block is None else model_path} does not time")
        return top - block

    late_pieces, early_pieces = [], []
    block_only = []
    position = 0
    moves = {"check": [], "late": [], "early": []}
    for pin in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        if pin.start() < position:
            continue
        name = pin.group(1)
        end = closing_brace(text, pin.end() - 1)
        late_pin = early_pin = text[pin.start():end + 1]
        for timing in list(re.finditer(r"^\s*timing\s*\(\s*\)\s*\{", late_pin, re.M))[::-1]:
            group_end = closing_brace(late_pin, timing.end() - 1)
            group = late_pin[timing.start():group_end + 1]
            kind = TIMING_TYPE.search(group)
            kind = kind.group(1) if kind else "combinational"
            if kind.endswith("clock_tree_path"):
                continue
            late_group = early_group = group
            if kind.startswith(("setup_", "hold_")):
                check = kind.split("_")[0]
                for side in ("rise", "fall"):
                    edge = f"{check} {side}"
                    if not re.search(rf"^\s*{side}_constraint\s*\(", group, re.M):
                        if flat.get(name, {}).get(edge) is not None:
                            block_only.append(f"{name} {edge}")
                        continue
                    amount = excess(name, edge)
                    late_group, count = shift_tables(late_group, {f"{side}_constraint"}, amount)
                    if count != 1:
                        fail(f"{name}: {count} {side}_constraint tables in a {kind} arc")
                    if f"{name} {edge}" not in untimed:
                        moves["check"].append(amount)
                early_group = late_group
            elif kind in ("rising_edge", "falling_edge"):
                for side in ("rise", "fall"):
                    late, early = excess(name, f"setup {side}"), -excess(name, f"hold {side}")
                    late_group, late_count = shift_tables(late_group, {f"cell_{side}"}, late)
                    early_group, early_count = shift_tables(early_group, {f"cell_{side}"}, early)
                    if late_count != 1 or early_count != 1:
                        fail(f"{name}: {late_count} cell_{side} tables in a {kind} arc")
                    if f"{name} setup {side}" not in untimed:
                        moves["late"].append(late)
                    if f"{name} hold {side}" not in untimed:
                        moves["early"].append(early)
            else:
                fail(f"{name}: a {kind} arc, which the derate does not cover")
            late_pin = late_pin[:timing.start()] + late_group + late_pin[group_end + 1:]
            early_pin = early_pin[:timing.start()] + early_group + early_pin[group_end + 1:]
        late_pieces.append(text[position:pin.start()] + late_pin)
        early_pieces.append(text[position:pin.start()] + early_pin)
        position = end + 1
    if not moves["check"] or not moves["late"]:
        fail(f"{written}: {len(moves['check'])} setup and hold tables and {len(moves['late'])} clock-to-output tables")
    late_pieces.append(text[position:])
    early_pieces.append(text[position:])

    name = library.group(1)
    late_path.write_text("".join(late_pieces))
    early_text, count = re.subn(r"^library\s*\(\s*" + name + r"\s*\)", f"library ({name}_early)", "".join(early_pieces),
                                count=1, flags=re.M)
    early_path.write_text(early_text)

    print(f"wrote {late_path} and {early_path} from {written}")
    for kind, label in (("check", "setup and hold tables"), ("late", "late clock-to-output tables"),
                        ("early", "early clock-to-output tables")):
        print(f"{len(moves[kind])} {label} moved by {min(moves[kind]):+.2f} to {max(moves[kind]):+.2f} ps")
    if untimed:
        print(f"{len(untimed)} arc edges timed on neither side left as written")
    if block_only:
        print(f"{len(block_only)} edges timed in the block without an arc to move: {', '.join(sorted(block_only))}")

main()
