"""Block targets outside sign-off"""

import argparse
import json
import math
import os
import re
import sys
import time
import tomllib

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402
import spares_used  # noqa: E402

BASE_NAME = re.compile(r"^(.*?)(\[\d+\])?$")
SUMMARY_HEADER = re.compile(r"^(\S+) (\S+) after (\w+)")
SUMMARY_CLOCK = re.compile(r"^clk (\w+): (\d+) registers, insertion mean (-?[\d.]+) ps", re.M)
SPARE_NAME = spares_used.SPARE_NAME
LANES = floorplan.LANES
REVISIONS = ("base", "final", "checked", "lowpower")

results = []


def level_labels(revision):
    if revision == "lowpower":
        return ["dar_lane-lowpower", "dar_desc-lowpower", "dar_top-lowpower"]
    return ["dar_lane-base", "dar_lane-final", "dar_desc", f"dar_top-{revision}"]


def progress(text):
    print(f"check_targets: {text}", flush=True)


def record(check, ok, item, detail, short="not measured"):
    results.append((check, ok, item, detail, short))


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def box_um(box, block):
    return tuple(microns(v, block) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(box, frame):
    return (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))


def union_area(boxes):
    """Area covered by a few rectangles, counting each overlap once."""
    boxes = [b for b in boxes if area(b) > 0]
    xs = sorted({v for b in boxes for v in (b[0], b[2])})
    ys = sorted({v for b in boxes for v in (b[1], b[3])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                total += (x1 - x0) * (y1 - y0)
    return total


class Level:
    """What the checks need from one database, read once."""

    def __init__(self, label, path, used=None, used_faults=()):
        self.label = label
        self.path = path
        self.block = None
        self.used_names = None if used is None else set(used)
        self.used_faults = list(used_faults)
        if not path or not os.path.exists(path):
            progress(f"{label}: no database at {path}")
            return
        progress(f"{label}: reading {path}")
        self.written = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        self.block = db.getChip().getBlock()
        block = self.block
        self.die = box_um(block.getDieArea(), block)
        self.core = box_um(block.getCoreArea(), block)
        self.cells = self.slvt = self.taps = self.fillers = self.spares = self.used = 0
        self.cell_area = self.spare_area = self.used_area = 0.0
        self.srams = {}
        self.partitions = {}

        # Sort the instances into cells, taps, fillers, SRAMs and partitions
        for inst in block.getInsts():
            master = inst.getMaster()
            name = master.getName()
            if master.isBlock():
                target = self.srams if name.startswith("fakeram") else self.partitions
                target[inst.getName()] = box_um(inst.getBBox(), block)
            elif master.getType() == "CORE_WELLTAP":
                self.taps += 1
            elif master.isFiller():
                self.fillers += 1
            else:
                cell_area = microns(master.getWidth(), block) * microns(master.getHeight(), block)
                self.cells += 1
                self.cell_area += cell_area
                if name.endswith("_ASAP7_75t_SL"):
                    self.slvt += 1
                if self.used_names and inst.getName() in self.used_names:
                    self.used += 1
                    self.used_area += cell_area
                elif SPARE_NAME.match(inst.getName()):
                    self.spares += 1
                    self.spare_area += cell_area
        self.design_cells = self.cells - self.spares

        # Hold the used spares to the database
        if used:
            self.used_faults += spares_used.faults(used, block)
            progress(f"{label}: {len(used)} used spares listed, {len(self.used_faults)} faults")
        progress(f"{label}: {self.cells} cells, {len(self.srams)} SRAMs, {len(self.partitions)} partitions")
        progress(f"{label}: {self.spare_note}")

    @property
    def spare_note(self):
        share = self.spare_area / self.cell_area if self.cell_area else 0.0
        free = "" if self.used_names is None else "free "
        note = (f"{self.spares:,} {free}spare cells of {self.spare_area:,.1f} um2, {100 * share:.2f}% of "
                f"{self.cell_area:,.1f} um2 of standard cells")
        if self.used_names is not None:
            note += f", and {self.used:,} used spares of {self.used_area:,.1f} um2 counted as design cells"
        return note

    @property
    def missing(self):
        return f"not measured, no database at {self.path}"


def check_utilization(levels, targets, revision):
    goals = targets.get("utilization", {})
    elsewhere = {label for other in REVISIONS if other != revision for label in level_labels(other)} - set(levels)
    for label in levels:
        if not label.startswith("dar_top") and label not in goals:
            record("utilization", False, label, f"not measured, no [utilization.{label}] in the targets")
    for label, goal in goals.items():
        if label in elsewhere:
            continue
        low, high = goal["window"]
        limits = f"target {100 * goal['target']:.0f}%, window {100 * low:.0f}% to {100 * high:.0f}%"
        level = levels.get(label)
        if level is None or level.block is None:
            record("utilization", False, label, f"{level.missing if level else 'not measured'}, {limits}")
            continue

        # Take the SRAMs out of the core, once bare and once with their keep-outs
        halo = floorplan.HALO
        srams = [clip(b, level.core) for b in level.srams.values()]
        keepouts = [clip((b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo), level.core)
                    for b in level.srams.values()]
        core = area(level.core)
        free = core - union_area(keepouts)
        bare = core - union_area(srams)
        if free <= 0 or bare <= 0:
            record("utilization", False, label, f"not measured, no core left beside the SRAMs, {limits}")
            continue

        # Hold the free-core figure to the window and report the other beside it
        utilization = level.cell_area / free
        record("utilization", low <= utilization <= high, label,
               f"free-core {100 * utilization:.1f}% ({level.cell_area:,.1f} um2 of cells, {level.spare_area:,.1f} um2 "
               f"of them spares, in {free:,.1f} um2), "
               f"{limits}; core-less-SRAM {100 * level.cell_area / bare:.1f}% (in {bare:,.1f} um2, "
               f"{bare - free:,.1f} um2 of keep-outs)",
               f"free-core {100 * utilization:.1f}% against {100 * low:.0f}% to {100 * high:.0f}%")


def check_channels(top, targets):
    limit = targets["channels"]["max_um"]
    if top.block is None:
        record("channels", False, "partition channels", f"{top.missing}, at most {limit} um")
        return
    names = [b["name"] for b in floorplan.top_plan(None).blocks]
    absent = [n for n in names if n not in top.partitions]
    if absent:
        record("channels", False, "partition channels",
               f"not measured, {', '.join(absent)} not in the top, at most {limit} um")
        return
    boxes = {n: top.partitions[n] for n in names}

    # Pair each partition with its nearest neighbour to the east and north
    gaps = []
    for name, a in boxes.items():
        east = [(b[0] - a[2], other) for other, b in boxes.items()
                if other != name and b[1] < a[3] and a[1] < b[3] and b[0] >= a[2] - 1e-6]
        north = [(b[1] - a[3], other) for other, b in boxes.items()
                 if other != name and b[0] < a[2] and a[0] < b[2] and b[1] >= a[3] - 1e-6]
        for neighbours in (east, north):
            if neighbours:
                width, other = min(neighbours)
                gaps.append((name, other, width))
    overlapping = [f"{a} and {b}" for i, (a, box_a) in enumerate(boxes.items())
                   for b, box_b in list(boxes.items())[i + 1:] if area(clip(box_a, box_b)) > 1e-6]
    if overlapping:
        record("channels", False, "partition overlap", f"{', '.join(overlapping)} overlap, at most {limit} um apart",
               f"{', '.join(overlapping)} overlap")
    if not gaps:
        record("channels", False, "partition channels", "not measured, no partitions face each other")
    for name, other, width in gaps:
        record("channels", width <= limit, f"{name} to {other}", f"{width:.3f} um, at most {limit} um",
               f"{width:.3f} um against {limit} um")


def check_slvt(levels, block_levels, targets):
    limit = targets["slvt"]["max_share"]
    for label, level in levels.items():
        if level.block is None:
            record("slvt", False, label, f"{level.missing}, at most {100 * limit:.0f}%")
            continue
        share = level.slvt / max(1, level.cells)
        record("slvt", share <= limit, label,
               f"{100 * share:.1f}% ({level.slvt:,} of {level.cells:,} cells), at most {100 * limit:.0f}%",
               f"{100 * share:.1f}% against {100 * limit:.0f}%")

    # Sum the whole block, lane four times
    absent = [level.label for level, _ in block_levels if level.block is None]
    if absent:
        record("slvt", False, "block", f"not measured without {', '.join(absent)}, at most {100 * limit:.0f}%")
        return
    slvt = sum(level.slvt * count for level, count in block_levels)
    cells = sum(level.cells * count for level, count in block_levels)
    share = slvt / max(1, cells)
    record("slvt", share <= limit, "block",
           f"{100 * share:.1f}% ({slvt:,} of {cells:,} cells), at most {100 * limit:.0f}%",
           f"{100 * share:.1f}% against {100 * limit:.0f}%")


def pin_side(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def check_edges(top, targets):
    low, high = targets["aspect"]["window"]
    limits = f"target {targets['aspect']['target']:.1f}, window {low} to {high}"
    if top.block is None:
        record("aspect", False, "die aspect", f"{top.missing}, {limits}")
        record("pins", False, "top pins", top.missing)
        return

    # Measure the die aspect
    width, height = top.die[2] - top.die[0], top.die[3] - top.die[1]
    aspect = width / height
    record("aspect", low <= aspect <= high, "die aspect", f"{aspect:.2f} ({width:.3f} x {height:.3f} um), {limits}",
           f"{aspect:.2f} against {low} to {high}")

    # Check the lane order
    lanes = [top.partitions.get(f"u_lane{k}") for k in range(LANES)]
    if None in lanes:
        record("pins", False, "lane order", "not measured, the top lacks a lane")
        lanes = []
    else:
        order = [lanes[k][0] for k in range(LANES)]
        record("pins", order == sorted(order) and len(set(order)) == LANES, "lane order",
               "x " + ", ".join(f"{x:.3f}" for x in order) + " um, u_lane0 to u_lane3 from west to east",
               "out of order from west to east")

    # Check each pin's side and lane
    rules = [(re.compile(rule["pattern"]), rule["side"]) for rule in targets["pins"]]
    counted = {side: 0 for _, side in rules}
    wrong = []
    other = {}
    for bterm in top.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        base = BASE_NAME.match(name).group(1)
        rule = next(((pattern.fullmatch(base), side) for pattern, side in rules if pattern.fullmatch(base)), None)
        if rule is None:
            other[base] = other.get(base, 0) + 1
            continue
        match, expected = rule
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            wrong.append(f"{name} unplaced")
            continue
        box = box_um(pins[0].getBoxes()[0], top.block)
        side = pin_side(box, top.die)
        counted[expected] += 1
        if side != expected:
            wrong.append(f"{name} on the {side} edge, target {expected}")
        elif match.groupdict().get("lane") is not None and lanes:
            index = int(match.group("lane"))
            lane = lanes[index] if index < LANES else None
            centre = (box[0] + box[2]) / 2
            if lane is None or not lane[0] <= centre <= lane[2]:
                wrong.append(f"{name} at x {centre:.3f} um, outside u_lane{index}")
    total = sum(counted.values())
    detail = f"{total} pins by rule ({', '.join(f'{n} {s}' for s, n in counted.items())}), " + \
        f"{sum(other.values())} without a side target" + (f" ({', '.join(sorted(other))})" if other else "")
    if total == 0:
        record("pins", False, "pin sides", "not measured, no pin matches a rule")
    else:
        record("pins", not wrong, "pin sides",
               detail + (f", {len(wrong)} astray, such as {'; '.join(wrong[:4])}" if wrong else ", none astray"),
               f"{len(wrong)} astray" + (f", such as {wrong[0]}" if wrong else ""))


def check_counts(block_levels, targets):
    estimate = targets["cells"]["estimate"]
    low, high = targets["cells"]["ratio_window"]
    limits = f"estimate {estimate:,}, ratio window {low} to {high}"
    absent = [level.label for level, _ in block_levels if level.block is None]
    faults = [f"{level.label}: {fault}" for level, _ in block_levels for fault in level.used_faults]
    if absent:
        record("cells", False, "placed cells", f"not measured without {', '.join(absent)}, {limits}")
    elif faults:
        more = f" and {len(faults) - 4} more" if len(faults) > 4 else ""
        record("cells", False, "placed cells", f"not measured, used spares: {'; '.join(faults[:4])}{more}, {limits}",
               f"not measured, used spares: {faults[0]}")
    else:
        # Hold the design's cells to the window, with the spares beside them
        design = sum(level.design_cells * count for level, count in block_levels)
        spares = sum(level.spares * count for level, count in block_levels)
        cells = design + spares
        parts = " + ".join(f"{count} x {level.design_cells:,} {level.label}" if count > 1
                           else f"{level.design_cells:,} {level.label}" for level, count in block_levels)
        ratio = design / estimate
        listed = any(level.used_names is not None for level, _ in block_levels)
        used = sum(level.used * count for level, count in block_levels)
        among, free = (f", {used:,} used spares among them", "free ") if listed else ("", "")
        record("cells", low <= ratio <= high, "placed cells",
               f"{design:,} cells without spares ({parts}{among}, ratio {ratio:.3f}), {cells:,} with {spares:,} "
               f"{free}spares (ratio {cells / estimate:.3f}), {limits}",
               f"{design:,} without spares, ratio {ratio:.3f} to the estimate against {low} to {high}")

    # Count SRAMs by partition and in all
    expected = targets["srams"]
    found = 0
    measured = True
    for level, count in block_levels:
        level_name = level.label.split("-")[0]
        want = expected.get(level_name, 0)
        if level.block is None:
            record("srams", False, level.label, f"{level.missing}, target {want}")
            measured = False
            continue
        have = len(level.srams)
        found += have * count
        record("srams", have == want, level.label, f"{have} SRAM{'' if have == 1 else 's'}, target {want}",
               f"{have} against {want}")
    if measured:
        record("srams", found == expected["total"], "block", f"{found} SRAMs, exactly {expected['total']}",
               f"{found} SRAMs against {expected['total']}")
    else:
        record("srams", False, "block", f"not measured, target exactly {expected['total']}")


def check_insertion(design, key, summaries, targets, check="insertion"):
    tolerance_key = key.removesuffix("_ps") + "_tolerance_ps"
    if key not in targets or tolerance_key not in targets:
        record(check, False, design, f"not measured, no {key} or {tolerance_key} in the targets")
        return
    goal = targets[key]
    tolerance = targets[tolerance_key]
    for label, path in summaries.items():
        if not path or not os.path.exists(path):
            for corner, value in goal.items():
                record(check, False, f"{label} {corner}",
                       f"not measured, no summary at {path}, target {value} +/- {tolerance} ps")
            continue
        text = open(path).read()
        header = SUMMARY_HEADER.match(text)
        stage = header.group(3) if header else "unknown"
        found_design = header.group(1) if header else "unknown"
        found = {corner: float(mean) for corner, _, mean in SUMMARY_CLOCK.findall(text)}
        for corner, value in goal.items():
            limits = f"target {value} +/- {tolerance} ps"
            if corner not in found:
                record(check, False, f"{label} {corner}",
                       f"not measured, no clk {corner} line in {path}, {limits}")
                continue
            # Fail a summary from before routing, because only the routed tree is held to the target
            mean = found[corner]
            routed = found_design == design and stage == "final"
            within = abs(mean - value) <= tolerance
            note = "" if routed else f", not the routed {design} ({found_design} after {stage})"
            short = f"{mean:.1f} ps" + (f" against {value} ps" if routed else f" after {stage}")
            record(check, within and routed, f"{label} {corner}",
                   f"mean {mean:.1f} ps ({mean - value:+.1f} ps), {limits}{note}", short)


def positive(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and value > 0


def read_power(path):
    """power_mw and macro_power_mw of one sign-off run, or the reason that they cannot be read."""
    if not path or not os.path.isfile(path):
        return None, f"no sign-off report at {path}"
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        return None, f"{path} is not readable: {error}"
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        return None, f"{path} holds no figures"
    found = {}
    for name in ("power_mw", "macro_power_mw"):
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            return None, f"no {name} in {path}"
        found[name] = float(value)
    found["verdict"] = report.get("verdict", "unknown")
    found["top"] = report.get("top")
    return found, None


def check_power(runs, targets):
    """Standard-cell power of each level and of the block against the checked state's."""
    goal = targets.get("power", {})
    checked = goal.get("checked_cell_mw", {})
    limit = goal.get("max_ratio")
    measured = {}
    for label, design, count, path in runs:
        figures, fault = read_power(path)
        if figures is None:
            record("power", False, label, f"not measured, {fault}")
            continue
        if figures["top"] not in (None, design):
            record("power", False, label, f"not measured, {path} is a run of {figures['top']}, not {design}")
            continue
        cell = figures["power_mw"] - figures["macro_power_mw"]
        if cell <= 0:
            record("power", False, label,
                   f"not measured, power_mw {figures['power_mw']:.4f} less macro_power_mw "
                   f"{figures['macro_power_mw']:.4f} leaves {cell:.4f} mW in {path}")
            continue
        measured[label] = (cell, figures["power_mw"], count)
        before = checked.get(design)
        against = f", checked state {before:.4f} mW ({100 * (cell / before - 1):+.1f}%)" if positive(before) else ""
        record("power", True, label,
               f"standard cells {cell:.4f} mW (power_mw {figures['power_mw']:.4f} less macro_power_mw "
               f"{figures['macro_power_mw']:.4f}){against}, sign-off verdict {figures['verdict']}")
        progress(f"{label}: standard cells {cell:.4f} mW, power_mw {figures['power_mw']:.4f}")

    # Sum the block, lane four times, against the checked state's sum
    names = [f"checked_cell_mw.{design}" for _, design, _, _ in runs if not positive(checked.get(design))]
    if not positive(limit):
        names.append("max_ratio")
    if names:
        record("power", False, "block", f"not measured, the targets lack [power] {', '.join(names)} above 0")
        return
    before = sum(checked[design] * count for _, design, count, _ in runs)
    limits = f"at most {100 * limit:.0f}% of the checked state's {before:.4f} mW"
    unread = [label for label, _, _, _ in runs if label not in measured]
    if unread:
        record("power", False, "block", f"not measured without {', '.join(unread)}, {limits}")
        return
    total = sum(cell * count for cell, _, count in measured.values())
    parts = " + ".join(f"{count} x {cell:.4f} {label}" if count > 1 else f"{cell:.4f} {label}"
                       for label, (cell, _, count) in measured.items())
    top_label = runs[-1][0]
    ratio = total / before
    record("power", ratio <= limit, "block",
           f"standard cells {total:.4f} mW ({parts}), {100 * ratio:.2f}% of the checked state's {before:.4f} mW, "
           f"at most {100 * limit:.0f}%; block power_mw {measured[top_label][1]:.4f} mW ({top_label})",
           f"standard cells {100 * ratio:.2f}% of the checked state against {100 * limit:.0f}%")


def pending_rows():
    rows = []
    for check in dict.fromkeys(result[0] for result in results):
        failed = [f"{item} {short}" for c, ok, item, _, short in results if c == check and not ok]
        if failed:
            rows.append(f"{'targets-' + check:<21}{', '.join(failed)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--targets", required=True, help="figures to check against (TOML)")
    parser.add_argument("--lane-base", help="routed dar_lane base database")
    parser.add_argument("--lane-final", help="routed dar_lane final database")
    parser.add_argument("--desc", help="routed dar_desc database")
    parser.add_argument("--top", help="routed dar_top database")
    parser.add_argument("--revision", choices=REVISIONS, default="base",
                        help="revision of the top; its lane, counted four times in the block, is the final lane "
                             "in the checked top and the lowpower lane in the lowpower top")
    parser.add_argument("--spares-used", help="spares_used.txt of a metal-only change in the top, whose spares "
                                              "count as design cells")
    parser.add_argument("--lane-base-summary", help="final_summary.txt of the routed base lane")
    parser.add_argument("--lane-final-summary", help="final_summary.txt of the routed final lane")
    parser.add_argument("--desc-summary", help="final_summary.txt of the routed dar_desc")
    parser.add_argument("--lane-lowpower", help="routed dar_lane lowpower database")
    parser.add_argument("--desc-lowpower", help="routed dar_desc lowpower database")
    parser.add_argument("--lane-lowpower-summary", help="final_summary.txt of the routed lowpower lane")
    parser.add_argument("--desc-lowpower-summary", help="final_summary.txt of the routed lowpower dar_desc")
    parser.add_argument("--top-summary", help="final_summary.txt of the routed top, for the block clock latency")
    parser.add_argument("--lane-signoff", help="report.json of the lowpower lane's sign-off run")
    parser.add_argument("--desc-signoff", help="report.json of the lowpower dar_desc's sign-off run")
    parser.add_argument("--top-signoff", help="report.json of the lowpower top's sign-off run")
    parser.add_argument("--report", required=True, help="report to write")
    args = parser.parse_args()

    # Shorten paths under the working folder
    here = os.getcwd()
    for key, value in vars(args).items():
        if isinstance(value, str) and os.path.isabs(value) and value.startswith(here + os.sep):
            setattr(args, key, os.path.relpath(value, here))

    # Read the figures and databases
    progress(f"targets from {args.targets}")
    with open(args.targets, "rb") as source:
        targets = tomllib.load(source)

    # Read the spares that the top's metal-only change used
    used = None
    used_faults = []
    if args.spares_used:
        progress(f"used spares from {args.spares_used}")
        try:
            used = spares_used.read(args.spares_used)
        except spares_used.ListError as error:
            used = {}
            used_faults.append(str(error))
            progress(f"FAIL {error}")
    elif args.revision == "checked":
        used = {}
        used_faults.append("no list of used spares named for the checked top")
        progress(f"FAIL {used_faults[0]}")
    lowpower = args.revision == "lowpower"
    lane_revision = "final" if args.revision == "checked" else args.revision
    top_label = f"dar_top-{args.revision}"
    if lowpower:
        # Give each level an empty list of used spares, so that all its spares count as free. No lowpower level
        # has a metal-only change.
        if used is None:
            used = {}
        levels = {
            "dar_lane-lowpower": Level("dar_lane-lowpower", args.lane_lowpower, {}),
            "dar_desc-lowpower": Level("dar_desc-lowpower", args.desc_lowpower, {}),
            top_label: Level(top_label, args.top, used, used_faults),
        }
        desc_label = "dar_desc-lowpower"
        lane_summaries = {"dar_lane-lowpower": args.lane_lowpower_summary}
        desc_summaries = {"dar_desc-lowpower": args.desc_lowpower_summary}
    else:
        levels = {
            "dar_lane-base": Level("dar_lane-base", args.lane_base),
            "dar_lane-final": Level("dar_lane-final", args.lane_final),
            "dar_desc": Level("dar_desc", args.desc),
            top_label: Level(top_label, args.top, used, used_faults),
        }
        desc_label = "dar_desc"
        lane_summaries = {"dar_lane-base": args.lane_base_summary, "dar_lane-final": args.lane_final_summary}
        desc_summaries = {"dar_desc": args.desc_summary}
    top = levels[top_label]
    lane_label = f"dar_lane-{lane_revision}"
    block_levels = [(levels[lane_label], LANES), (levels[desc_label], 1), (top, 1)]
    absent = [label for label, level in levels.items() if level.block is None]
    if absent:
        progress(f"FAIL no database for {', '.join(absent)}, so every check that reads one fails")

    # Measure each target
    progress("measuring utilization")
    check_utilization(levels, targets, args.revision)
    progress("measuring channels")
    check_channels(top, targets)
    progress("measuring the SLVT share")
    check_slvt(levels, block_levels, targets)
    progress("measuring the die aspect and pin sides")
    check_edges(top, targets)
    progress("counting cells and SRAMs")
    check_counts(block_levels, targets)
    progress("reading the clock insertion delay of the lane and dar_desc")
    check_insertion("dar_lane", "lane_insertion_ps", lane_summaries, targets)
    check_insertion("dar_desc", "desc_insertion_ps", desc_summaries, targets)
    if lowpower:
        progress("reading the block clock latency at the top's registers")
        check_insertion("dar_top", "block_latency_ps", {top_label: args.top_summary}, targets, "latency")
        progress("reading the standard-cell power of each level's sign-off run")
        check_power([(lane_label, "dar_lane", LANES, args.lane_signoff),
                     (desc_label, "dar_desc", 1, args.desc_signoff),
                     (top_label, "dar_top", 1, args.top_signoff)], targets)

    # Fail a check that produced no figure
    titles = {"utilization": "Utilization", "channels": "Channels between partitions",
              "slvt": "SLVT share", "aspect": "Die aspect", "pins": "Pin sides at the top",
              "cells": "Placed cells", "srams": "SRAMs", "insertion": "Clock insertion delay"}
    if lowpower:
        titles |= {"latency": "Block clock latency", "power": "Standard-cell power"}
    for check in titles:
        if not any(result[0] == check for result in results):
            record(check, False, check, f"not measured, no {check} entry in {args.targets}")

    # Write the report
    heading = f"block with the {lane_revision} lane"
    if args.revision == "checked":
        heading += " and the checked top"
    elif lowpower:
        heading = "lowpower state with the lowpower lane, dar_desc and top"
    lines = [f"Pennyroyal-DAR targets, {heading}", "", "Databases"]
    width = max(16, max(len(label) for label in levels) + 1)
    for label, level in levels.items():
        if level.block is None:
            lines.append(f"  {label:<{width}}missing: {level.path}")
        else:
            lines.append(f"  {label:<{width}}{level.path} ({level.written}): {level.cells:,} cells counted, "
                         f"{level.taps:,} taps and {level.fillers:,} fillers and decaps left out")
            lines.append(f"  {'':<{width}}{level.spare_note}")
    lines += ["", "Cells are standard cells, with clock, hold and repair buffers and tie cells, and without SRAMs,",
              "partitions, tap cells, fillers and decaps. Spare cells (spare_<cluster>_<kind><index>, tie cells",
              "included) count among them, in the SLVT share and the cell area too, except in the placed-cells row."]
    if args.spares_used:
        lines += [f"The spares that {args.spares_used} lists are the change's cells, counted with the design's",
                  "cells in every row and not as spares."]
    elif lowpower:
        lines += ["No level of the lowpower state has a metal-only change, so every spare in it is free."]
    lines.append("")
    notes = {
        "utilization": [
            f"  Free-core utilization is cell area over the core less each SRAM and its {floorplan.HALO} um keep-out,",
            "  and the window applies to it. Core-less-SRAM utilization is cell area over the core less the SRAMs",
            "  alone, and has no window. The cell area includes the spares."],
        "cells": ["  The ratio window applies to the design's cells without spares, which the estimate is for."],
        "latency": ["  T is the mean arrival at the top's own clk registers, from the routed top's final summary.",
                    "  The SoC's port budgets count from it."],
        "power": [
            "  Standard-cell power is power_mw less macro_power_mw of each level's sign-off run; in the top's run",
            "  the partitions count as macros. The block sums the lane four times, and only the block's sum is",
            "  held to the checked state's."],
    }
    for check, title in titles.items():
        lines.append(title)
        lines += notes.get(check, [])
        lines += [f"  {'PASS' if ok else 'FAIL'} {item}: {detail}" for c, ok, item, detail, _ in results if c == check]
        lines.append("")
    failed = [c for c in titles if any(not result[1] for result in results if result[0] == c)]
    if failed:
        lines.append(f"Verdict: FAIL, {len(failed)} of {len(titles)} checks fail ({', '.join(failed)})")
        lines += ["", "Rows for signoff/pending"] + pending_rows()
    else:
        lines.append(f"Verdict: PASS, {len(titles)} of {len(titles)} checks pass")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    progress(f"wrote {args.report}")
    print("\n".join(lines), flush=True)
    progress("verdict " + (f"FAIL, {', '.join(failed)}" if failed else "PASS"))
    sys.exit(1 if failed else 0)


main()
