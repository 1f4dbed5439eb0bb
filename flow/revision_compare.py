# Wiring comparison of two databases

import hashlib
import os
import sys

import odb


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def wire_shapes(net):
    """Return a hash of the net's wires and its count of segments, vias and patches.

    The hash covers the signal wire as the database encodes it, every entry with its
    opcode, and the special wires' boxes, so that any moved or added shape changes it.
    """
    encoded = []
    segments = 0
    vias = 0
    patches = 0
    wire = net.getWire()
    if wire is not None:
        encoded = [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        points = 0
        while True:
            operation = decoder.next()
            if operation == odb.dbWireDecoder.END_DECODE:
                break
            if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                points = 0
            elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                segments += points > 0
                points += 1
            elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                vias += 1
            elif operation == odb.dbWireDecoder.RECT:
                patches += 1
    boxes = []
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                name = via.getName()
                vias += 1
            else:
                name = box.getTechLayer().getName()
                segments += 1
            boxes.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    digest = hashlib.sha1(repr((encoded, sorted(boxes))).encode()).hexdigest()
    return digest, segments, vias, patches


def connections(net):
    return sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())


def summary(block):
    nets = {}
    for net in block.getNets():
        nets[net.getName()] = wire_shapes(net) + (connections(net),)
    cells = {}
    for inst in block.getInsts():
        cells[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                                 inst.getPlacementStatus())
    return nets, cells


before_path = os.environ["COMPARE_BEFORE"]
after_path = os.environ["COMPARE_AFTER"]
with open(os.environ["COMPARE_NETS"]) as handle:
    expected = [line.strip() for line in handle if line.strip()]
report_path = os.environ["COMPARE_REPORT"]

# Hash every net's wire shapes in both databases
print(f"revision compare: reading {before_path}")
before_nets, before_cells = summary(load(before_path))
print(f"revision compare: reading {after_path}")
after_nets, after_cells = summary(load(after_path))

# List the nets whose wiring or pins differ
changed = []
for name in sorted(set(before_nets) | set(after_nets)):
    old = before_nets.get(name)
    new = after_nets.get(name)
    if old != new:
        changed.append(name)
same = len(set(before_nets) & set(after_nets)) - len([name for name in changed if name in before_nets and name in after_nets])
with open(report_path, "w") as report:
    report.write("net\tsegments_before\tvias_before\tpatches_before\tsegments_after\tvias_after\tpatches_after\t"
                 "hash_before\thash_after\n")
    for name in sorted(set(before_nets) | set(after_nets)):
        old = before_nets.get(name, ("-", "-", "-", "-", []))
        new = after_nets.get(name, ("-", "-", "-", "-", []))
        report.write(f"{name}\t{old[1]}\t{old[2]}\t{old[3]}\t{new[1]}\t{new[2]}\t{new[3]}\t{old[0]}\t{new[0]}\n")
print(f"revision compare: {len(before_nets)} nets before, {len(after_nets)} after, {same} with the same wire shapes and pins")
print(f"revision compare: per-net hashes in {report_path}")
print("revision compare: changed nets, segments, vias and patches before -> after, pins moved")
for name in changed:
    old = before_nets.get(name, ("-", 0, 0, 0, []))
    new = after_nets.get(name, ("-", 0, 0, 0, []))
    gone = sorted(set(old[4]) - set(new[4]))
    added = sorted(set(new[4]) - set(old[4]))
    pins = " ".join([f"-{pin}" for pin in gone] + [f"+{pin}" for pin in added]) or "none"
    print(f"  {name}: {old[1]}/{old[2]}/{old[3]} -> {new[1]}/{new[2]}/{new[3]}, hash {old[0][:10]} -> {new[0][:10]}; pins {pins}")

# Compare the cells: masters, places and orientations
moved = [name for name in sorted(set(before_cells) | set(after_cells)) if before_cells.get(name) != after_cells.get(name)]
print(f"revision compare: {len(before_cells)} cells before, {len(after_cells)} after, {len(moved)} added, removed or moved")
for name in moved[:20]:
    print(f"  {name}: {before_cells.get(name)} -> {after_cells.get(name)}")

failures = 0
unexpected = [name for name in changed if name not in expected]
if unexpected:
    print(f"revision compare: FAIL, {len(unexpected)} nets changed that the trial does not touch: {' '.join(unexpected[:20])}")
    failures += 1
unrouted = [name for name in expected if after_nets.get(name, ("-", 0))[1] == 0]
if unrouted:
    print(f"revision compare: FAIL, touched nets without wires: {' '.join(unrouted)}")
    failures += 1
if moved:
    print("revision compare: FAIL, cells differ")
    failures += 1
print("revision compare: " + ("FAIL" if failures else "PASS, only the touched nets differ"))
sys.exit(1 if failures else 0)
