# Regular wiring of nets as a DEF gives it, for the ECO scripts.
# OpenDB's Python interface gives a wire's paths, points and vias, but neither the path iterator
# nor the decoder gives the corners of a RECT patch (the decoder only through reference arguments
# that Python cannot pass). The DEF writer does, in the same order as the wire's opcodes.
import re

_RECT = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def nets_section(path):
    """Each net's text in the NETS section of a DEF, by the name the DEF gives, whitespace
    normalised."""
    entries = {}
    inside = False
    name = None
    lines = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- ") and name is None:
                name = stripped.split()[1]
                lines = [stripped]
            elif name is not None:
                lines.append(stripped)
            if name is not None and stripped.endswith(";"):
                entries[name] = " ".join(" ".join(lines).split())
                name = None
    if not inside:
        raise ValueError(f"{path} has no NETS section")
    if name is not None:
        raise ValueError(f"{path}: the entry of {name} does not end")
    return entries


def wiring(entry):
    """The routing of one net entry: from '+ ROUTED' to the end, which the DEF writer puts last."""
    at = entry.find("+ ROUTED")
    return entry[at:].rstrip(" ;") if at >= 0 else ""


def rects(entry):
    """The RECT patches of one net entry, in order, as offsets from the point before each."""
    return [tuple(int(value) for value in match.groups()) for match in _RECT.finditer(wiring(entry))]
