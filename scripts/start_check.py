"""Start of the checked top against release 1.1's final top"""

import argparse
import hashlib
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from metal_eco_compare import load, wire_shapes  # noqa: E402

STAGES = ("synth", "floorplan", "place")


def replaced(text, roots):
    for root, token in roots:
        text = text.replace(root, token)
    return text


# A generated file's hash carries the folder names written into it, so it is taken again over its text with the
# folders named alike, and an earlier stage's hash is left out, since that stage's inputs are compared themselves
def normalized(path, roots):
    with open(path) as handle:
        lines = replaced(handle.read(), roots).splitlines()
    build = next(root for root, token in roots if token == "<build>")
    result = []
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("<build>/flow/objects/"):
            if "/stamps/" in fields[0]:
                line = f"  {fields[0]} (earlier stage)"
            else:
                with open(fields[0].replace("<build>", build, 1)) as handle:
                    digest = hashlib.sha256(replaced(handle.read(), roots).encode()).hexdigest()
                line = f"  {fields[0]} {digest} (folders named alike)"
        result.append(line)
    return result


# Stage inputs with each build's checkout and build folder named alike
def compare_stages(args, lines):
    failures = []
    roots = [(os.path.realpath(os.path.join(args.root, "build")), "<build>"), (os.path.join(args.root, "build"), "<build>"),
             (args.root, "<root>")]
    reference_roots = [(os.path.realpath(args.reference_build), "<build>"),
                       (os.path.join(args.reference_root, "build"), "<build>"), (args.reference_root, "<root>")]
    for level in args.levels:
        for stage in STAGES:
            name = f"{level}/{stage}"
            ours = os.path.join(args.root, "build", "flow", "objects", "asap7", level, "stamps", f"{stage}.inputs")
            theirs = os.path.join(args.reference_build, "flow", "objects", "asap7", level, "stamps",
                                  f"{stage}.inputs")
            for path in (ours, theirs):
                if not os.path.isfile(path):
                    failures.append(f"{name}: no {path}")
            if not (os.path.isfile(ours) and os.path.isfile(theirs)):
                continue
            mine = normalized(ours, roots)
            reference = normalized(theirs, reference_roots)
            if mine == reference:
                lines.append(f"PASS {name}: {len(mine)} input lines equal")
                continue
            extra = [line for line in mine if line not in reference]
            missing = [line for line in reference if line not in mine]
            failures.append(f"{name}: {len(extra)} input lines differ")
            lines.append(f"FAIL {name}: {len(extra)} lines only here, {len(missing)} only in the reference")
            lines += [f"  here: {line}" for line in extra[:5]] + [f"  reference: {line}" for line in missing[:5]]
    return failures


# Cells, places, connections and wiring
def compare_databases(args, lines):
    failures = []
    for path in (args.start, args.reference_odb):
        if not os.path.isfile(path):
            print(f"start_check: FAIL no database {path}", flush=True)
            sys.exit(1)
    print(f"start_check: reading {args.start} and {args.reference_odb}", flush=True)
    start = load(args.start).getChip().getBlock()
    reference = load(args.reference_odb).getChip().getBlock()

    def cells(block):
        return {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient(),
                                 inst.getPlacementStatus()) for inst in block.getInsts()}

    ours, theirs = cells(start), cells(reference)
    differing = sorted(name for name in ours.keys() | theirs.keys() if ours.get(name) != theirs.get(name))
    lines.append(f"cells: {len(ours)} here, {len(theirs)} in the reference, {len(differing)} differ")
    lines += [f"  {name}" for name in differing[:10]]
    if differing:
        failures.append(f"{len(differing)} cells differ in master, place or orientation")

    def connections(net):
        pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
        return pins | {("port", bterm.getName()) for bterm in net.getBTerms()}

    names = {net.getName() for net in start.getNets()} | {net.getName() for net in reference.getNets()}
    rewired = []
    rerouted = []
    for name in sorted(names):
        mine, other = start.findNet(name), reference.findNet(name)
        if mine is None or other is None or connections(mine) != connections(other):
            rewired.append(name)
            continue
        if wire_shapes(mine) != wire_shapes(other):
            rerouted.append(name)
    lines.append(f"nets: {len(names)}, connections differ on {len(rewired)}, wiring differs on {len(rerouted)}")
    lines += [f"  connections: {name}" for name in rewired[:10]] + [f"  wiring: {name}" for name in rerouted[:10]]
    if rewired or rerouted:
        failures.append(f"{len(rewired)} nets rewired and {len(rerouted)} rerouted")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="this checkout, whose build/ holds the start")
    parser.add_argument("--reference-root", required=True, help="the checkout that built the reference")
    parser.add_argument("--reference-build", required=True, help="the reference's build folder")
    parser.add_argument("--levels", nargs="+", required=True, help="design/revision of each stamped level")
    parser.add_argument("--start", required=True)
    parser.add_argument("--reference-odb", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = compare_stages(args, lines)
    failures += compare_databases(args, lines)
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("start_check: " + ("FAIL" if failures else "PASS"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    sys.exit(1 if failures else 0)


main()
