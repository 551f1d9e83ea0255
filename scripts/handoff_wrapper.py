import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def fail(reason):
    print(f"FAIL  {reason}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("handoff_wrapper.py NETLIST MODULE WRAPPER")
    netlist, module, wrapper = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    if not netlist.is_file():
        fail(f"cannot read {netlist}")

    # port declarations of the block's module, up to its first wire
    ports = []
    inside = False
    with netlist.open() as source:
        for line in source:
            if line.startswith(f"module {module} "):
                inside = True
                continue
            if not inside:
                continue
            match = DECLARATION.match(line)
            if match:
                ports.append(match.groups())
            elif line.strip().startswith(("wire", "endmodule")) or re.match(r"^\s*\w+ \S+ \(", line):
                break
    if not ports:
        fail(f"no port declarations of {module} in {netlist}")

    declarations = []
    connections = []
    for direction, high, low, name in ports:
        width = f"[{high}:{low}] " if high is not None else ""
        declarations.append(f"  {direction} {width}{name};")
        connections.append(f"    .{name}({name})")
    lines = [f"module {module}_top ({', '.join(port[3] for port in ports)});"]
    lines += declarations
    lines.append(f"  {module} u_{module} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    wrapper.write_text("\n".join(lines) + "\n")
    bits = sum(int(high) - int(low) + 1 if high is not None else 1 for _, high, low, _ in ports)
    print(f"wrote {wrapper}: {len(ports)} ports, {bits} bits")


main()
