#!/usr/bin/env python3
"""Power breakdown of one level from a sign-off run's power check"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

KINDS = ("clock tree", "clock gate", "register", "hold buffer", "repair buffer", "port buffer", "logic",
         "spare", "tie, tap and fill", "macro")


def kind_of(name, cell, groups):
    base = name.rsplit(".", 1)[-1].rsplit("/", 1)[-1]
    if cell.startswith(("fakeram", "dar_lane", "dar_desc")):
        return "macro"
    if cell.startswith("ICG"):
        return "clock gate"
    if groups.get(name) == "clock":
        return "clock tree"
    if name.startswith("spare_"):
        return "spare"
    if groups.get(name) == "sequential" or cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "register"
    if cell.startswith(("TAP", "FILLER", "DECAP", "TIE")):
        return "tie, tap and fill"
    if re.match(r"(hold|eco_hold|holdbuf)", base):
        return "hold buffer"
    if re.match(r"(input|output)\d", base) or base.startswith("port_"):
        return "port buffer"
    if re.match(r"(rebuffer|split|wire|place|max_|load_slew|eco_)", base):
        return "repair buffer"
    return "logic"


def unit_of(name):
    for part in name.replace("\\", "").split("."):
        if part.startswith("u_"):
            return re.sub(r"\d+$", "*", part) if re.match(r"u_(lane|data|tag|store)\d", part) else part
    return None


def read_netlist(path):
    """Each instance's output nets and each net's loads"""
    drives = defaultdict(list)
    loads = defaultdict(list)
    text = Path(path).read_text()
    for match in re.finditer(r"^\s+(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, inst, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", body):
            net = net.strip().lstrip("\\")
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out") or pin.startswith("rd_out"):
                drives[inst].append(net)
            else:
                loads[net].append(inst)
    return drives, loads


def attribute(names, drives, loads, named_unit):
    """The unit of each unnamed cell: its own net's, else that of the first named cell downstream"""
    result = {}
    for name in names:
        seen = set()
        frontier = [name]
        unit = None
        for _ in range(12):
            following = []
            for inst in frontier:
                for net in drives.get(inst, []):
                    unit = unit_of(net)
                    if unit:
                        break
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if named_unit.get(load):
                            unit = named_unit[load]
                            break
                        following.append(load)
                    if unit:
                        break
                if unit:
                    break
            if unit or not following:
                break
            frontier = following[:200]
        result[name] = unit or "(ports and unnamed)"
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="a sign-off run's folder, with report.json and power/")
    parser.add_argument("--netlist", required=True, help="the level's routed netlist (6_final.v)")
    parser.add_argument("--label", required=True)
    parser.add_argument("--json", help="write the tables here too")
    args = parser.parse_args()

    # Read the figures and the instances
    run = Path(args.run)
    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    if isinstance(figures, list):
        figures = {item["name"]: item["value"] for item in figures}
    figures = {key: (value["value"] if isinstance(value, dict) else value) for key, value in figures.items()}
    needed = [f"{part}_power_mw" for part in ("internal", "switching", "leakage", "clock", "sequential",
                                              "combinational", "macro")] + ["power_mw"]
    missing = [key for key in needed if key not in figures]
    if missing:
        sys.exit(f"power_breakdown: FAIL {run / 'report.json'} has no {', '.join(missing)}")
    groups = {}
    clocks_log = run / "power" / "clocks.log"
    if not clocks_log.exists():
        sys.exit(f"power_breakdown: FAIL no {clocks_log}")
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", clocks_log.read_text(), re.M):
        groups[name] = group
    rows = []
    for line in (run / "power" / "instances.tsv").read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"power_breakdown: FAIL unparsed line in instances.tsv: {line!r}")
        rows.append((fields[0], fields[1], *(float(value) * 1e3 for value in fields[2:])))
    print(f"power_breakdown: {args.label}: {len(rows)} instances", flush=True)

    # Sort the cells by kind and by unit
    drives, loads = read_netlist(args.netlist)
    named_unit = {name: unit_of(name) for name, *_ in rows if unit_of(name)}
    unnamed = [name for name, *_ in rows if name not in named_unit]
    units = dict(named_unit)
    units.update(attribute(unnamed, drives, loads, named_unit))
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    for name, cell, internal, switching, leakage, total in rows:
        kind = kind_of(name, cell, groups)
        entry = by_kind[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        by_unit[units[name]][kind] += total
        by_unit[units[name]]["total"] += total

    # Print the tables
    macro_liberty = by_kind["macro"][4]
    print(f"\n{args.label}: power_mw {figures['power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f} "
          f"(Liberty {macro_liberty:.3f} and the allowance {figures['macro_power_mw'] - macro_liberty:.3f}), "
          f"standard cells {figures['power_mw'] - figures['macro_power_mw']:.3f}")
    print("groups: " + ", ".join(f"{part} {figures[part + '_power_mw']:.3f}" for part in
                                 ("clock", "sequential", "combinational", "macro", "internal", "switching", "leakage")))
    print(f"\n{'kind':20s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
    for kind in KINDS:
        if kind in by_kind:
            count, internal, switching, leakage, total = by_kind[kind]
            print(f"{kind:20s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:9.3f}")
    print(f"\n{'unit':28s} {'total mW':>9s}  largest kinds")
    for unit, parts in sorted(by_unit.items(), key=lambda item: -item[1]["total"]):
        top = sorted(((value, kind) for kind, value in parts.items() if kind != "total"), reverse=True)[:3]
        print(f"{unit:28s} {parts['total']:9.3f}  " + ", ".join(f"{kind} {value:.3f}" for value, kind in top))
    if args.json:
        Path(args.json).write_text(json.dumps({"figures": {key: figures[key] for key in needed},
                                               "kinds": {kind: by_kind[kind] for kind in by_kind},
                                               "units": {unit: dict(parts) for unit, parts in by_unit.items()}},
                                              indent=1) + "\n")


if __name__ == "__main__":
    main()
