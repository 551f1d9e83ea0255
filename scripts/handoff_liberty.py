import re
import sys
from pathlib import Path


def fail(reason):
    print(f"FAIL  {reason}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("handoff_liberty.py LIBERTY")
    path = Path(sys.argv[1])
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


main()
