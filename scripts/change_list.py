#!/usr/bin/env python3
# Change list of a metal-only change

import argparse
import os
import re
import sys

import spares_used

LINES = {
    "rerouted": re.compile(r"^nets rerouted: (\d+)$"),
    "layers": re.compile(r"^layers changed: (.+)$"),
    "clocks": re.compile(r"^clock nets: (\d+), changed: (\d+)$"),
    "instances": re.compile(r"^instances moved, resized or removed: (\d+), added: (\d+)$"),
}
MASK_LAYER = re.compile(r"^([MV])(\d+)$")
VERDICT = "metal_eco_compare: PASS"


def progress(text):
    print(f"change_list: {text}", flush=True)


def fail(text):
    progress(f"FAIL {text}")
    sys.exit(1)


def layer_order(layer):
    kind, number = MASK_LAYER.match(layer).groups()
    return kind == "V", int(number)


def read_comparison(path):
    if not os.path.isfile(path):
        fail(f"no comparison at {path}")
    lines = open(path).read().splitlines()
    if VERDICT not in lines:
        fail(f"{path} has no line '{VERDICT}'")
    found = {}
    nets = []
    for index, line in enumerate(lines):
        for key, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                found[key] = match.groups()
            if match and key == "rerouted":
                listed = lines[index + 1:index + 1 + int(match.group(1))]
                nets = [name.strip() for name in listed if name.startswith("  ") and name.strip()]
    absent = [key for key in LINES if key not in found]
    if absent:
        fail(f"{path} has no line on {', '.join(absent)}")

    # Hold the counts to the lists
    if len(nets) != int(found["rerouted"][0]):
        fail(f"{path} counts {found['rerouted'][0]} rerouted nets but names {len(nets)}")
    if int(found["clocks"][1]) or any(int(count) for count in found["instances"]):
        fail(f"{path} has clock nets or instances changed")
    layers = [layer.strip() for layer in found["layers"][0].split(",")]
    if layers == ["none"]:
        fail(f"{path} changes no layer")
    other = [layer for layer in layers if not MASK_LAYER.match(layer)]
    if other:
        fail(f"{path} changes layers other than metal and via: {', '.join(other)}")
    return nets, layers, found


def main():
    parser = argparse.ArgumentParser(description="Change list of a metal-only change")
    parser.add_argument("--used", required=True, help="spares_used.txt of the change")
    parser.add_argument("--eco", required=True, help="metal_eco.txt, the comparison with the start")
    parser.add_argument("--out", required=True, help="change list to write")
    args = parser.parse_args()

    # Drop an earlier list, so that a failed run leaves none behind
    if os.path.lexists(args.out):
        os.remove(args.out)

    # Read both files
    progress(f"reading {args.used} and {args.eco}")
    try:
        used = spares_used.read(args.used)
    except spares_used.ListError as error:
        fail(str(error))
    nets, layers, found = read_comparison(args.eco)

    # Check that each used spare's output net was routed
    routed = {spares_used.plain(name) for name in nets}
    unrouted = [f"{row.instance} ({row.net})" for row in used.values() if spares_used.plain(row.net) not in routed]
    if unrouted:
        more = f" and {len(unrouted) - 3} more" if len(unrouted) > 3 else ""
        fail(f"used spares drive nets that the comparison did not reroute: {', '.join(unrouted[:3])}{more}")

    # Name the masks in layer order
    masks = sorted(layers, key=layer_order)

    # Write the list
    out = ["Changes of dar_top, checked state against the final top",
           f"From {args.used} and {args.eco}",
           "",
           f"Spare cells used: {len(used)}, each with the origin of the placed cell in um",
           f"  {'instance':<22} {'cell':<24} {'x':>10} {'y':>10}  {'use':<24} output net"]
    out += [f"  {row.instance:<22} {row.master:<24} {row.x:>10.3f} {row.y:>10.3f}  {row.use:<24} {row.net}"
            for row in used.values()]
    out += ["", f"Nets rerouted: {len(nets)}"] + [f"  {name}" for name in nets]
    out += ["",
            f"Layers changed: {', '.join(masks)}",
            f"Masks changed: {', '.join(masks)}; the base layers and the other metal and via masks are unchanged",
            f"Clock nets: {found['clocks'][0]}, changed: {found['clocks'][1]}",
            f"Instances moved, resized or removed: {found['instances'][0]}, added: {found['instances'][1]}"]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".new", "w") as handle:
        handle.write("\n".join(out) + "\n")
    os.replace(args.out + ".new", args.out)
    progress(f"{len(used)} spares used, {len(nets)} nets rerouted, masks {', '.join(masks)}, written to {args.out}")


if __name__ == "__main__":
    main()
