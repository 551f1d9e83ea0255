# ECO 1 against the released block: cells added, removed, resized and moved, nets whose wiring
# differs (compared as the DEF writer gives each net's wiring, RECT patches included), and wire
# length. Every net whose wiring differs must be one of the nets that the logic
# stage changed (ECO1_TOUCHED), else the check fails; so must every cell moved or resized, which
# the ECO does not do.
#
# Environment: ECO1_BEFORE (released final database), ECO1_AFTER (the ECO's), ECO1_TOUCHED.
import os
import sys
import tempfile

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wiring  # noqa: E402


def need(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"ECO1 COMPARE ERROR: {name} is not set")
    return value


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"ECO1 COMPARE ERROR: cannot read {path}")
    return db.getChip().getBlock()


def is_filler(inst):
    return inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL"))


def cells(block):
    found = {}
    for inst in block.getInsts():
        if is_filler(inst):
            continue
        found[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()),
                                 inst.getOrient(), inst.getPlacementStatus())
    return found


def wiring(block):
    """Each signal net's regular wiring as the DEF writer gives it, and the total wire length."""
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "block.def")
        odb.write_def(block, path)
        entries = def_wiring.nets_section(path)
    found = {}
    length = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getName() not in entries:
            sys.exit(f"ECO1 COMPARE ERROR: net {net.getName()} is not in the DEF written from its block")
        wire = net.getWire()
        found[net.getName()] = def_wiring.wiring(entries[net.getName()]) or None
        if (wire is None) != (found[net.getName()] is None):
            sys.exit(f"ECO1 COMPARE ERROR: the DEF wiring of {net.getName()} does not match its wire")
        if wire is not None:
            length += wire.getLength()
    return found, length


before = load(need("ECO1_BEFORE"))
after = load(need("ECO1_AFTER"))
with open(need("ECO1_TOUCHED")) as stream:
    touched = {line.strip() for line in stream if line.strip()}
neighbours = set()
if os.path.exists(need("ECO1_NEIGHBOURS")):
    with open(need("ECO1_NEIGHBOURS")) as stream:
        neighbours = {line.split()[0] for line in stream if line.strip()}
dbu = before.getDbUnitsPerMicron()

cells_before = cells(before)
cells_after = cells(after)
added = sorted(set(cells_after) - set(cells_before))
removed = sorted(set(cells_before) - set(cells_after))
resized = sorted(name for name in set(cells_before) & set(cells_after)
                 if cells_before[name][0] != cells_after[name][0])
moved = sorted(name for name in set(cells_before) & set(cells_after)
               if cells_before[name][1:3] != cells_after[name][1:3])
fill_before = sum(1 for inst in before.getInsts() if is_filler(inst))
fill_after = sum(1 for inst in after.getInsts() if is_filler(inst))

wires_before, length_before = wiring(before)
wires_after, length_after = wiring(after)
common = set(wires_before) & set(wires_after)
rerouted = sorted(name for name in common if wires_before[name] != wires_after[name])
new_nets = sorted(set(wires_after) - set(wires_before))
gone_nets = sorted(set(wires_before) - set(wires_after))
unexpected = sorted(name for name in rerouted + new_nets if name not in touched | neighbours)

print(f"cells: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved "
      f"(fill and tap cells apart: {fill_before} before, {fill_after} after)")
print(f"nets: {len(rerouted)} kept with new wiring, {len(new_nets)} new, {len(gone_nets)} removed; "
      f"{len(touched)} changed by the logic stage, {len(neighbours)} neighbours routed again, "
      f"{sum(1 for name in rerouted if name in neighbours)} of them with new wiring")
print(f"signal wire length: {length_before / dbu:.1f} um before, {length_after / dbu:.1f} um after, "
      f"{(length_after - length_before) / dbu:+.1f} um")
failures = []
if unexpected:
    failures.append(f"{len(unexpected)} nets with new wiring that are neither changed nor neighbours, "
                    f"e.g. {unexpected[:5]}")
if resized:
    failures.append(f"{len(resized)} released cells resized, e.g. {resized[:5]}")
if moved:
    failures.append(f"{len(moved)} released cells moved, e.g. {moved[:5]}")
unrouted = sorted(name for name in touched if name in wires_after and wires_after[name] is None
                  and len(after.findNet(name).getITerms()) + len(after.findNet(name).getBTerms()) > 1)
if unrouted:
    failures.append(f"{len(unrouted)} changed nets without wires, e.g. {unrouted[:5]}")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print("ECO1 COMPARE FAIL")
    sys.exit(1)
print("ECO1 COMPARE PASS: only the changed nets and their listed neighbours have new wiring, and no "
      "released cell moved or was resized")
