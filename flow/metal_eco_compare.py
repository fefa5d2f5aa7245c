"""Metal-only change against its start: nets rerouted, layers changed, clock nets held"""

import argparse
import sys

import os

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_eco_route import wire_boxes  # noqa: E402


def wire_shapes(net):
    shapes = set()
    wire = net.getWire()
    if wire is not None:
        shapes |= {(layer.getName(), x0, y0, x1, y1) for layer, x0, y0, x1, y1 in wire_boxes(wire)}
    for special in net.getSWires():
        for box in special.getWires():
            if box.getTechLayer() is not None:
                shapes.add((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            else:
                via = box.getBlockVia() or box.getTechVia()
                shapes.add(("via " + via.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--shapes", help="write the new shapes of the rerouted nets here (layer and box in um)")
    parser.add_argument("--break-clock", help="take the first clock net's wires off the changed database first, "
                        "and write the copy here (negative test)")
    args = parser.parse_args()

    print(f"metal_eco_compare: reading {args.start} and {args.changed}", flush=True)
    start_db = load(args.start)
    changed_db = load(args.changed)
    start = start_db.getChip().getBlock()
    changed = changed_db.getChip().getBlock()
    if args.break_clock:
        victim = next(net for net in changed.getNets() if net.getSigType() == "CLOCK" and net.getWire() is not None)
        odb.dbWire_destroy(victim.getWire())
        odb.write_db(changed_db, args.break_clock)
        print(f"metal_eco_compare: took the wires off {victim.getName()}", flush=True)

    lines = []
    failures = []
    rerouted = []
    layers = set()
    clock_nets = 0
    clock_changed = []
    new_shapes = []
    names = {net.getName() for net in start.getNets()} | {net.getName() for net in changed.getNets()}
    for name in sorted(names):
        before = start.findNet(name)
        after = changed.findNet(name)
        old = wire_shapes(before) if before else set()
        new = wire_shapes(after) if after else set()
        is_clock = (before is not None and before.getSigType() == "CLOCK")
        if is_clock:
            clock_nets += 1
        if old == new:
            continue
        rerouted.append(name)
        layers |= {shape[0] for shape in old ^ new}
        new_shapes += [shape for shape in new - old if not shape[0].startswith("via ")]
        if is_clock:
            clock_changed.append(name)

    lines.append(f"nets compared: {len(names)}")
    lines.append(f"nets rerouted: {len(rerouted)}")
    lines += [f"  {name}" for name in rerouted]
    lines.append(f"layers changed: {', '.join(sorted(layers)) if layers else 'none'}")
    lines.append(f"clock nets: {clock_nets}, changed: {len(clock_changed)}")
    lines += [f"  {name}" for name in clock_changed]
    if clock_nets == 0:
        failures.append("no clock net found in the start database")
    if clock_changed:
        failures.append(f"{len(clock_changed)} clock nets changed")
    if not rerouted:
        failures.append("no net changed")

    # Every instance stays where it was, fill included
    moved = []
    for inst in start.getInsts():
        other = changed.findInst(inst.getName())
        if other is None or other.getLocation() != inst.getLocation() or \
                other.getMaster().getName() != inst.getMaster().getName() or other.getOrient() != inst.getOrient():
            moved.append(inst.getName())
    added = [inst.getName() for inst in changed.getInsts() if start.findInst(inst.getName()) is None]
    lines.append(f"instances moved, resized or removed: {len(moved)}, added: {len(added)}")
    if moved or added:
        failures.append(f"{len(moved)} instances moved, resized or removed and {len(added)} added")

    if args.shapes:
        scale = changed.getDbUnitsPerMicron()
        with open(args.shapes, "w") as handle:
            for layer, x0, y0, x1, y1 in new_shapes:
                handle.write(f"{layer} {x0 / scale:.3f} {y0 / scale:.3f} {x1 / scale:.3f} {y1 / scale:.3f}\n")

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("metal_eco_compare: " + ("FAIL" if failures else "PASS"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3] + lines[-4:]), flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
