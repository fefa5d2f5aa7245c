#!/usr/bin/env python3
"""Metal-only change, routed nets spliced into the patched DEF"""

import argparse
import sys


def net_entries(lines):
    """Index of each net entry in the NETS section: name -> (first line, last line)"""
    entries = {}
    inside = False
    start = None
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if text.startswith("END NETS"):
            break
        if not inside:
            continue
        if start is None and text.startswith("- "):
            start = number
        if start is not None and text.endswith(";"):
            name = lines[start].split()[1]
            entries[name] = (start, number)
            start = None
    return entries


def routing(lines, first, last):
    """The wiring of one entry, from its + ROUTED to the closing semicolon"""
    text = "".join(lines[first:last + 1])
    begin = text.find("+ ROUTED")
    if begin < 0:
        return None
    end = text.rstrip().rfind(";")
    return text[begin:end].rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    with open(args.patched) as handle:
        patched = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    # Replace each touched entry's closing line with its new wiring
    replacements = {}
    for name in names:
        if name not in patched_entries or name not in routed_entries:
            print(f"metal_eco_splice: FAIL net {name} missing from "
                  f"{'the patched' if name not in patched_entries else 'the routed'} DEF")
            sys.exit(1)
        first, last = patched_entries[name]
        if routing(patched, first, last) is not None:
            print(f"metal_eco_splice: FAIL net {name} still has wires in the patched DEF")
            sys.exit(1)
        wiring = routing(routed, *routed_entries[name])
        if wiring is None:
            pins = "".join(routed[routed_entries[name][0]:routed_entries[name][1] + 1]).count("(")
            if pins > 1:
                print(f"metal_eco_splice: FAIL net {name} has no wires in the routed DEF")
                sys.exit(1)
            print(f"metal_eco_splice: {name}: one pin, no wires")
            continue
        body = "".join(patched[first:last + 1]).rstrip()
        replacements[first] = (last, body[:-1].rstrip() + "\n  " + wiring + " ;\n")
        print(f"metal_eco_splice: {name}: {wiring.count('NEW') + 1} wire segments")

    with open(args.out, "w") as handle:
        number = 0
        while number < len(patched):
            if number in replacements:
                last, text = replacements[number]
                handle.write(text)
                number = last + 1
                continue
            handle.write(patched[number])
            number += 1
    print(f"metal_eco_splice: wrote {args.out} with {len(replacements)} nets rerouted")


if __name__ == "__main__":
    main()
