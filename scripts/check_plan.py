"""Placed design against the floorplan plan"""

import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan  # noqa: E402

# Pin sides by interface
SIDES = {
    "dar_lane": [(r"quad_.*", "south"), (r"addr_.*", "north"), (r"fill_.*", "west"), (r"miss_.*", "west"),
                 (r"fwd_.*", "east"), (r"clk|rst_n", "south"), (r"scan_.*", "south")],
    "dar_desc": [(r"reply_.*", "west"), (r"lookup_.*|fetch_.*|table_.*|flush", "south"), (r"clk|rst_n", "south"),
                 (r"scan_.*", "south")],
    "dar_top": [(r"quad\d_.*", "south"), (r"addr\d_.*", "north"), (r"axi_.*|apb_.*|pclk|presetn", "west"),
                (r"clk|rst_n", "south"), (r"scan_.*", "south")],
}
# Utilization of a placed partition
# The frozen outlines put the routed base lane near 50% and the descriptor partition at 56%. Placed, they carry no
# clock tree, hold cells or late repair, which add 10 to 17%, so the base lane sits near 44% and dar_desc near 50%.
UTILIZATION_RANGE = (0.40, 0.60)
BASE_NAME = re.compile(r"^(.*?)(\[(\d+)\])?$")
# Spare cells for metal-only changes (flow/tcl/spares.tcl), counted apart from the design's cells
SPARE_NAME = re.compile(r"^spare_\d+_")

failures = []


def report(ok, item, detail):
    print(f"check_plan: {'pass' if ok else 'FAIL'} {item}: {detail}", flush=True)
    if not ok:
        failures.append(item)


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def box_um(box, block):
    return tuple(microns(v, block) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def check_utilization(block, level):
    core = box_um(block.getCoreArea(), block)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = keepout = spares = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(master.getWidth(), block) * microns(master.getHeight(), block)
        if master.isBlock():
            macros += area
            keepout += (microns(master.getWidth(), block) + 2 * floorplan.HALO) * \
                (microns(master.getHeight(), block) + 2 * floorplan.HALO) - area
        elif not master.isFiller():
            cells += area
            if SPARE_NAME.match(inst.getName()):
                spares += area
    free = core_area - macros - keepout
    utilization = cells / free if free > 0 else 1.0
    detail = f"{100 * utilization:.1f}% of {free:.0f} um2 free core ({cells:.0f} um2 of cells, {spares:.1f} of them spares)"
    if level == "dar_top":
        report(utilization < UTILIZATION_RANGE[1], "utilization", detail)
    else:
        low, high = UTILIZATION_RANGE
        report(low <= utilization <= high, "utilization", f"{detail}, plan {100 * low:.0f}% to {100 * high:.0f}%")


def check_macros(block, plan):
    die = box_um(block.getDieArea(), block)
    core = box_um(block.getCoreArea(), block)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    expected = len(plan.macros) + len(plan.blocks)
    report(len(macros) == expected, "macro count", f"{len(macros)} placed, plan {expected}")
    boxes = []
    for inst in macros:
        name = inst.getName()
        box = box_um(inst.getBBox(), block)
        boxes.append((name, box))
        orient = inst.getOrient()
        report(orient in ("R0", "MY"), f"orientation {name}", f"{orient}, plan N or FN")
        report(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"fixed {name}",
               inst.getPlacementStatus())
        inside = core if inst.getMaster().getName().startswith("fake") else die
        report(box[0] >= inside[0] - 1e-6 and box[1] >= inside[1] - 1e-6 and box[2] <= inside[2] + 1e-6
               and box[3] <= inside[3] + 1e-6, f"inside {name}", f"{box}")
    for i, (name_a, a) in enumerate(boxes):
        for name_b, b in boxes[i + 1:]:
            if overlaps(a, b):
                report(False, f"overlap {name_a}", f"overlaps {name_b}")

    # Keep-outs: no standard cell within the halo of an SRAM, on a legalized placement
    halo = floorplan.HALO
    for key in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        value = float(os.environ.get(key, "nan"))
        report(abs(value - halo) < 1e-6, f"setting {key}", f"{value}, plan {halo}")
    masters = {inst.getName(): inst.getMaster().getName() for inst in macros}
    sram_boxes = [(n, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for n, b in boxes
                  if masters[n].startswith("fakeram")]
    intruders = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = box_um(inst.getBBox(), block)
        for name, keepout in sram_boxes:
            if overlaps(box, keepout):
                intruders.setdefault(name, []).append(inst.getName())
    for name, _ in sram_boxes:
        found = intruders.get(name, [])
        report(not found, f"keep-out {name}", f"{len(found)} cells within {halo} um" +
               (f", such as {found[:3]}" if found else ""))


def check_pins(block, level, plan):
    die = box_um(block.getDieArea(), block)
    rules = [(re.compile(pattern), side) for pattern, side in SIDES[level]]
    wrong = []
    layers = set()
    positions = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            wrong.append(f"{name} unplaced")
            continue
        shape = pins[0].getBoxes()[0]
        box = box_um(shape, block)
        layers.add(shape.getTechLayer().getName())
        side = pin_side(box, die)
        positions[name] = (box, side, shape.getTechLayer().getName())
        base = BASE_NAME.match(name).group(1)
        expected = next((s for pattern, s in rules if pattern.fullmatch(base)), None)
        if expected != side:
            wrong.append(f"{name} on the {side} edge, plan {expected}")
    report(not wrong, "pin sides", f"{len(positions)} pins" + (f", {len(wrong)} wrong: {wrong[:4]}" if wrong else ""))

    if level == "dar_lane":
        # The band: fill and miss pins on the west, their forwarded twins on the east at the same heights
        low, high = floorplan.BAND_LOW, floorplan.BAND_LOW + floorplan.BAND_HEIGHT
        outside = [n for n, (b, s, _) in positions.items()
                   if re.match(r"(fwd_)?(fill|miss)_", n) and not (low <= (b[1] + b[3]) / 2 <= high)]
        report(not outside, "feed-through band", f"{low} to {high} um" + (f", outside: {outside[:4]}" if outside else ""))
        skewed = []
        for name, (box, side, layer) in positions.items():
            match = re.fullmatch(r"fwd_fill_(\w+)(\[\d+\])?", name)
            twin = f"fill_{match.group(1)}{match.group(2) or ''}" if match else None
            match = re.fullmatch(r"fwd_miss_(\w+)\[(\d+)\]", name)
            if match:
                twin = f"miss_{match.group(1)}[{match.group(2)}]"
            if twin is None:
                continue
            other = positions.get(twin)
            if other is None or abs((other[0][1] + other[0][3]) - (box[1] + box[3])) > 1e-3 or other[2] != layer:
                skewed.append(name)
        report(not skewed, "feed-through alignment", "forwarded pins face their inputs" +
               (f", not: {skewed[:4]}" if skewed else ""))

    if level == "dar_top":
        # Quads under their lane, addresses over it
        spans = {int(b["name"][-1]): (b["box"][0], b["box"][2]) for b in plan.blocks if b["master"] == "dar_lane"}
        astray = []
        for name, (box, side, _) in positions.items():
            match = re.match(r"(quad|addr)(\d)_", name)
            if match:
                low, high = spans[int(match.group(2))]
                if not low <= (box[0] + box[2]) / 2 <= high:
                    astray.append(name)
        report(not astray, "lane pins by lane", "quad and addr pins lie under and over their lane" +
               (f", not: {astray[:4]}" if astray else ""))
    return layers


def trace_chains(block):
    """Follow each chain from scan_in through SI and QN to scan_out."""
    chains = []
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match:
            continue
        net = bterm.getNet()
        flops = []
        through = None
        while net is not None:
            ends = [b.getName() for b in net.getBTerms() if b.getName().startswith("scan_out")]
            if ends:
                chains.append((int(match.group(1)), flops, through, ends[0]))
                break
            step = None
            for iterm in net.getITerms():
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                master = inst.getMaster().getName()
                if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", master):
                    outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
                    step = outputs[0].getNet() if outputs else None
                    break
                if pin == "SI" and master.startswith("SDFH"):
                    step = inst.findITerm("QN").getNet()
                    flops.append(inst.getName())
                    break
                found = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if found and inst.getMaster().isBlock():
                    out = inst.findITerm(f"scan_out[{found.group(1)}]")
                    step = out.getNet() if out else None
                    through = inst.getName()
                    break
            if step is None or len(flops) > 200000:
                chains.append((int(match.group(1)), flops, through, None))
                break
            net = step
    return chains


def check_scan(block):
    chains_env = os.environ.get("SCAN_CHAINS", "")
    expected = [int(v) for v in re.findall(r"\d+", chains_env)]
    sync = os.environ.get("SCAN_SYNC_FIRST_STAGE", "").strip("{}")
    chains = trace_chains(block)
    own = [c for c in chains if c[2] is None]
    through = [c for c in chains if c[2] is not None]
    complete = sorted(index for index, flops, _, end in own if end is not None and flops)
    report(complete == sorted(expected), "scan chains",
           f"{len(complete)} stitched ({', '.join(str(len(c[1])) for c in own)} flops), plan {len(expected)}")
    if through:
        broken = [c[0] for c in through if c[3] is None]
        report(not broken, "partition chains", f"{len(through)} pass through partitions" +
               (f", broken: {broken}" if broken else ""))
    all_scan = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    scan_flops = [i for i in all_scan if not SPARE_NAME.match(i.getName())]
    spare_flops = [i for i in all_scan if SPARE_NAME.match(i.getName())]
    on_chains = {name for c in chains for name in c[1]}
    stitched = sum(len(c[1]) for c in own)
    stitched_design = sum(1 for c in own for name in c[1] if not SPARE_NAME.match(name))
    report(stitched_design == len(scan_flops) and stitched == stitched_design, "flops on chains",
           f"{stitched_design} of {len(scan_flops)} design scan flops, {stitched - stitched_design} spares")

    # Spare flops stay off the chains with every input, the clock among them, on a tie cell
    loose = []
    for inst in spare_flops:
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            net = iterm.getNet()
            drivers = [d.getInst().getMaster().getName() for d in (net.getITerms() if net else [])
                       if d.isOutputSignal()]
            if not drivers or not drivers[0].startswith("TIELO"):
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    off = [i.getName() for i in spare_flops if i.getName() not in on_chains]
    report(len(off) == len(spare_flops) and not loose, "spare flops",
           f"{len(spare_flops)} spare scan flops, {len(off)} off the chains, {len(loose)} inputs not tied low" +
           (f", such as {loose[:3]}" if loose else ""))
    plain = [i.getName() for i in block.getInsts() if i.getMaster().isSequential() and not i.getMaster().isBlock()
             and not i.getMaster().getName().startswith(("SDFH", "ICG"))]
    report(not plain, "non-scan flops", f"{len(plain)}" + (f", such as {plain[:3]}" if plain else ""))
    if sync:
        ends = [c[1][-1] for c in own if c[1] and re.search(sync, c[1][-1])]
        report(not ends, "chain ends", "no chain ends on a synchronizer first stage" +
               (f", but {ends}" if ends else ""))


def check_layers(block, level, plan, pin_layers):
    routing = os.environ.get("MAX_ROUTING_LAYER", "")
    report(routing == plan.max_layer, "setting MAX_ROUTING_LAYER", f"{routing}, plan {plan.max_layer}")
    tech = block.getDb().getTech()
    top = tech.findLayer(plan.max_layer).getRoutingLevel()
    high = sorted(l for l in pin_layers if tech.findLayer(l).getRoutingLevel() > top)
    report(not high, "pin layers", f"{sorted(pin_layers)}, at most {plan.max_layer}")
    supply = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for shape in bpin.getBoxes():
                    supply.add(shape.getTechLayer().getName())
    report(supply == {plan.max_layer}, "supply pin layers", f"{sorted(supply)}, plan {plan.max_layer}")


def main():
    path = os.environ.get("CHECK_ODB")
    level = os.environ.get("DESIGN_NAME")
    if not path or not os.path.exists(path) or level not in floorplan.PLANS:
        print(f"check_plan: FAIL no database to check ({path}, {level})", flush=True)
        sys.exit(1)
    print(f"check_plan: {level} from {path}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    plan = floorplan.PLANS[level](None)

    check_utilization(block, level)
    check_macros(block, plan)
    pin_layers = check_pins(block, level, plan)
    check_scan(block)
    check_layers(block, level, plan, pin_layers)

    if failures:
        print(f"check_plan: {level} FAILED {len(failures)} checks: {', '.join(failures[:8])}", flush=True)
        sys.exit(1)
    print(f"check_plan: {level} holds to the plan", flush=True)


main()
