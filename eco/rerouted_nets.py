"""Nets whose wiring differs between two databases, with the layers that moved.

Run as: openroad -python -exit eco/rerouted_nets.py START.odb ECO.odb OUT.txt
"""

import collections
import sys

import odb

DECODER = odb.dbWireDecoder


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None:
        sys.exit(f"rerouted nets: cannot read {path}")
    return chip.getBlock()


def wiring(net):
    wire = net.getWire()
    if wire is None:
        return ()
    decoder = DECODER()
    decoder.begin(wire)
    items = []
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == DECODER.END_DECODE:
            break
        if opcode in (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            layer = decoder.getLayer().getName()
        elif opcode in (DECODER.POINT, DECODER.POINT_EXT):
            items.append((layer, "point") + tuple(decoder.getPoint()))
        elif opcode == DECODER.TECH_VIA:
            via = decoder.getTechVia()
            items.append((via.getBottomLayer().getName() + "-" + via.getTopLayer().getName(), via.getName()))
        elif opcode == DECODER.VIA:
            via = decoder.getVia()
            items.append((via.getBottomLayer().getName() + "-" + via.getTopLayer().getName(), via.getName()))
        elif opcode == DECODER.RECT:
            items.append((layer, "rect"))
    return tuple(items)


def main():
    start, changed_db, out_path = sys.argv[1:4]
    before = read_block(start)
    after = read_block(changed_db)
    rerouted = []
    layers = collections.Counter()
    for net in before.getNets():
        if net.isSpecial():
            continue
        other = after.findNet(net.getName())
        if other is None:
            sys.exit(f"rerouted nets: {net.getName()} is missing from {changed_db}")
        old, new = wiring(net), wiring(other)
        if old != new:
            rerouted.append(net.getName())
            moved = (collections.Counter(old) - collections.Counter(new)) + (collections.Counter(new) - collections.Counter(old))
            for item in moved:
                layers[item[0]] += 1
    with open(out_path, "w") as out:
        out.write(f"{len(rerouted)} nets rerouted; layers with changed points or vias: "
                  f"{', '.join(sorted(layers))}\n")
        for name in rerouted:
            out.write(name + "\n")
    print(f"rerouted nets: {len(rerouted)} (layers {', '.join(sorted(layers))}), listed in {out_path}")


if __name__ == "__main__":
    main()
