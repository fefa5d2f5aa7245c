"""Metal-only change, routing with every other net held"""

import os
import sys

import odb
from openroad import Design, Tech

# The router moves neighbouring wires and clock trunks even when they are FIXED or dont_touch, so every net that
# the change does not touch is made special here, with its shapes as special wires, and stands as an obstacle.
# This runs on a database read from DEF: the same conversion on the routed .odb crashed.


def wire_boxes(wire):
    """Every rectangle of a routed wire, vias as their layer boxes"""
    boxes = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    while iterator.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                frame = via.getBBox()
                dx = shape.xMin() - frame.xMin()
                dy = shape.yMin() - frame.yMin()
                for box in via.getBoxes():
                    boxes.append((box.getTechLayer(), box.xMin() + dx, box.yMin() + dy, box.xMax() + dx,
                                  box.yMax() + dy))
            else:
                boxes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return boxes


def main():
    folder = os.environ["METAL_ECO_DIR"]
    tech = Tech()
    tech.readLef(os.environ["TECH_LEF"])
    for lef in os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(os.path.join(folder, "patched.def"))
    block = design.getBlock()

    # Read the nets to route
    with open(os.path.join(folder, "touched_nets.txt")) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    for name in touched:
        if block.findNet(name) is None:
            print(f"metal_eco: FAIL no net {name} in patched.def", flush=True)
            sys.exit(1)

    # Hold the other nets as special wires
    held = shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in touched:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        special = odb.dbSWire_create(net, "ROUTED")
        for layer, x0, y0, x1, y1 in wire_boxes(wire):
            odb.dbSBox_create(special, layer, x0, y0, x1, y1, "NONE")
            shapes += 1
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    print(f"metal_eco: held {held} nets as {shapes} special shapes", flush=True)

    # Routing blockages where the router's DRC found a rerouted net too near a held one (metal_eco_check.tcl)
    blocks = 0
    path = os.path.join(folder, "blocks.txt")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                if not line.strip():
                    continue
                name, x0, y0, x1, y1 = line.split()
                layer = block.getDataBase().getTech().findLayer(name)
                if layer is None:
                    print(f"metal_eco: FAIL no layer {name} for a blockage", flush=True)
                    sys.exit(1)
                odb.dbObstruction_create(block, layer, int(x0), int(y0), int(x1), int(y1))
                blocks += 1
    print(f"metal_eco: {blocks} routing blockages from earlier checks", flush=True)

    # Route the touched nets alone
    low = os.environ["MIN_ROUTING_LAYER"]
    high = os.environ["MAX_ROUTING_LAYER"]
    drc = os.path.join(folder, "route_drc.rpt")
    design.evalTclString(f"set_thread_count {os.environ.get('NUM_CORES', '4')}")
    design.evalTclString(f"set_routing_layers -signal {low}-{high}")
    design.evalTclString("global_route -allow_congestion -verbose")
    design.evalTclString(f"detailed_route -output_drc {drc} -verbose 1")
    unrouted = [name for name in touched if block.findNet(name).getWire() is None and
                len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
    if unrouted:
        print(f"metal_eco: FAIL nets left unrouted: {unrouted}", flush=True)
        sys.exit(1)
    with open(drc) as handle:
        violations = sum(1 for line in handle if line.startswith("violation type"))
    print(f"metal_eco: routed {len(touched)} nets, {violations} routing violations", flush=True)
    if violations:
        sys.exit(1)
    design.writeDef(os.path.join(folder, "routed.def"))

    # The box around the new wires, where metal_eco_check.tcl runs the router's DRC
    boxes = [box[1:] for name in touched if block.findNet(name).getWire() is not None
             for box in wire_boxes(block.findNet(name).getWire())]
    with open(os.path.join(folder, "touched_box.txt"), "w") as handle:
        handle.write(f"{min(b[0] for b in boxes)} {min(b[1] for b in boxes)} "
                     f"{max(b[2] for b in boxes)} {max(b[3] for b in boxes)}\n")


if __name__ == "__main__":
    main()
