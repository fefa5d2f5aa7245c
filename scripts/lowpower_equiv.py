#!/usr/bin/env python3
# Lowpower sequential equivalence

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TEMPLATES = os.path.join(ROOT, "scripts", "equiv")
MODEL_DIRS = [os.path.join(ROOT, "tb", "cells"), os.path.join(ROOT, "tb", "macros")]
CLOCK = "clk"

# Changed modules: name, outputs and registers that every reader takes only under the qualifier, qualifier.
# A qualifier that is an input counts as sampled at the last rising edge of clk, an output as it is now. Every
# other output, and every register that both copies have, is compared at every step; write_header is such a
# register, behind failed and the header flops.
MODULES = [
    ("dar_sram_64x256", ("read_data",), "enable"),
    ("dar_sram_64x21", ("read_data",), "enable"),
    ("dar_sram_256x128", ("read_data",), "enable"),
    ("dar_lane_fill", ("write_slot", "write_beat", "write_data", "failed", "write_header"), "write"),
    ("dar_desc_lookup", (), None),
    ("dar_top_axi", (), None),
    ("dar_top_cdc", (), None),
    ("dar_top_counters", (), None),
    ("dar_top_miss", (), None),
]

# Broken copies of the lowpower RTL that the proof must reject: module, fault, pattern, replacement, and the
# signals it must be caught on
NEGATIVES = [
    ("dar_lane_fill", "load gate enabled by fill_target[3]",
     r"(u_load_gate\s*\([^;]*?\.enable\s*\()\s*load\s*\)", r"\1fill_valid & fill_target[3])",
     ("write_slot", "write_beat", "write_data", "failed", "write_header")),
    ("dar_sram_64x21", "macro gate enabled by write",
     r"(u_gate\s*\([^;]*?\.enable\s*\()\s*enable\s*\)", r"\1write)",
     ("read_data",)),
]


class EquivError(Exception):
    pass


def say(text):
    print(f"lowpower-equiv: {text}", flush=True)


def sources(rtl_dir):
    files = sorted(os.path.join(rtl_dir, name) for name in os.listdir(rtl_dir) if name.endswith(".sv"))
    for folder in MODEL_DIRS:
        files += sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".sv"))
    return files


def template(name, **values):
    with open(os.path.join(TEMPLATES, name)) as handle:
        return handle.read().format(**values)


def signal_name(port):
    return re.sub(r"\W+", "_", port).strip("_")


def escaped(port):
    return port if re.fullmatch(r"[A-Za-z_]\w*", port) else f"\\{port} "


def width_decl(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def register_bits(module):
    bits = set()
    for cell in module["cells"].values():
        kind = cell["type"]
        if kind.startswith("$") and ("dff" in kind or "dlatch" in kind or kind == "$ff"):
            bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    return bits


def interface(netlist, name):
    """Original ports, exposed registers and the nets behind them of one copy."""
    module = netlist["modules"][name]
    original = {net for net, entry in module["netnames"].items() if "equiv_port" in entry["attributes"]}
    ports = {}
    for port, entry in module["ports"].items():
        kind = "input" if entry["direction"] == "input" else "output" if port in original else "register"
        ports[port] = (kind, len(entry["bits"]), tuple(entry["bits"]))
    return ports, register_bits(module)


def build_miter(module, qualified, qualifier, netlist):
    checked, checked_registers = interface(netlist, f"checked_{module}")
    lowpower, lowpower_registers = interface(netlist, f"lowpower_{module}")

    # Match the two interfaces, leaving free an input that one copy only has, such as a new scan_en
    for port in sorted(set(checked) | set(lowpower)):
        if port in checked and port in lowpower:
            if checked[port][:2] != lowpower[port][:2]:
                raise EquivError(f"{port} differs between the copies: {checked[port][:2]} and {lowpower[port][:2]}")
        elif (checked.get(port) or lowpower.get(port))[0] != "input":
            raise EquivError(f"{port} is in one copy only")
    for name in qualified + ((qualifier,) if qualifier else ()):
        if name not in checked:
            raise EquivError(f"{name} in the module table is neither a port nor a register of both copies")
    if qualified and (not qualifier or checked[qualifier][0] == "register"):
        raise EquivError(f"qualifier {qualifier} must be a port")
    if CLOCK not in checked or checked[CLOCK][0] != "input":
        raise EquivError(f"no input {CLOCK}")

    # Drop exposed registers that are an output's net in both copies
    outputs = {port: entry for port, entry in checked.items() if entry[0] == "output"}

    def alias(port):
        for output in outputs:
            if checked[port][2] == checked[output][2] and lowpower[port][2] == lowpower[output][2]:
                return output
        return None

    compared = []
    for port, (kind, width, bits) in checked.items():
        if kind == "input":
            continue
        if kind == "register" and alias(port):
            continue
        held = kind == "register" or (set(bits) <= checked_registers and set(lowpower[port][2]) <= lowpower_registers)
        compared.append((port, width, held, port in qualified))
    inputs = [(port, entry[1]) for port, entry in checked.items() if entry[0] == "input"]
    inputs += [(port, entry[1]) for port, entry in lowpower.items() if entry[0] == "input" and port not in checked]
    names = [signal_name(port) for port, _, _, _ in compared]
    if len(set(names)) != len(names):
        raise EquivError("two compared signals map to one miter name")

    # Write the miter
    lines = [f"// Equivalence miter, {module}", "", f"module equiv_{module} ("]
    lines.append(",\n".join(f"  input {width_decl(width)}{port}" for port, width in inputs))
    lines += [");", ""]
    for port, width, _, _ in compared:
        lines.append(f"  wire {width_decl(width)}checked_{signal_name(port)};")
        lines.append(f"  wire {width_decl(width)}lowpower_{signal_name(port)};")
    lines.append("")
    for copy, ports in (("checked", checked), ("lowpower", lowpower)):
        connections = [f"    .{port} ({port})" for port, _ in inputs if port in ports]
        connections += [f"    .{escaped(port)}({copy}_{signal_name(port)})" for port, _, _, _ in compared]
        lines += [f"  {copy}_{module} {copy} (", ",\n".join(connections), "  );", ""]

    condition = None
    if qualified and checked[qualifier][0] == "input":
        condition = f"{qualifier}_at_edge"
        lines += [f"  // {qualifier} at the last rising edge",
                  f"  reg {condition};", "",
                  f"  always @(posedge {CLOCK}) begin", f"    {condition} <= {qualifier};", "  end", ""]
    elif qualified:
        condition = f"checked_{signal_name(qualifier)}"

    lines += ["  // Toggle the clock every step", "  reg clock_last;", "",
              "  always @($global_clock) begin", f"    clock_last <= {CLOCK};", "  end", "",
              "  always @* begin", "    if (!$initstate) begin", f"      assume ({CLOCK} != clock_last);",
              "    end", "  end", ""]
    # Hold scan_en low, as the function's modes do. In shift every gate opens and the scan chains, which the
    # scan flush checks on the netlists, are all that counts.
    if any(port == "scan_en" for port, _ in inputs):
        lines += ["  // Functional mode", "  always @* begin", "    assume (!scan_en);", "  end", ""]

    lines += ["  // Start both copies with equal registers", "  always @* begin", "    if ($initstate) begin"]
    lines += [f"      assume (checked_{signal_name(port)} == lowpower_{signal_name(port)});"
              for port, _, held, _ in compared if held]
    lines += ["    end", "  end", ""]

    lines += ["  // Compare outputs and registers", "  always @* begin"]
    for port, _, _, under_qualifier in compared:
        check = f"equal_{signal_name(port)}: assert (checked_{signal_name(port)} == lowpower_{signal_name(port)});"
        lines.append(f"    if ({condition}) {check}" if under_qualifier else f"    {check}")
    lines += ["  end", "", "endmodule", ""]

    registers = sum(1 for entry in compared if checked[entry[0]][0] == "register")
    return "\n".join(lines), len(compared) - registers, registers


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def parse_sby(log, depth):
    with open(log, errors="replace") as handle:
        text = handle.read()
    status = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    base_steps = [int(step) for step in re.findall(r"basecase: .*?Checking assertions in step (\d+)", text)]
    induction_steps = [int(step) for step in re.findall(r"induction: .*?Trying induction in step (\d+)", text)]
    failed = [label.strip() for label in re.findall(r"basecase: .*?Assert failed in \S+: (.*)", text)]
    status = status[-1] if status else "ERROR"
    last = max(base_steps) if base_steps else -1
    return {
        "status": status,
        "base": last + 1 if "returned pass for basecase" in text else max(last, 0),
        "induction": depth - min(induction_steps) if induction_steps else 0,
        "closed": "Temporal induction successful" in text,
        "failed": list(dict.fromkeys(failed)),
        "fail_step": last,
    }


def prove(module, qualified, qualifier, checked_rtl, lowpower_rtl, out, args):
    """Status (PASS, FAIL or UNDECIDED), result text and failed assertions of one module's proof."""
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    start = time.monotonic()
    elapsed = lambda: f"{time.monotonic() - start:.1f} s"

    # Prepare both copies
    for folder in (checked_rtl, lowpower_rtl):
        if not os.path.isfile(os.path.join(folder, f"{module}.sv")):
            raise EquivError(f"{folder} has no {module}.sv")
    design = os.path.join(out, "design.il")
    netlist = os.path.join(out, "design.json")
    with open(os.path.join(out, "prepare.ys"), "w") as handle:
        handle.write(template("prepare.ys", module=module, design=design, netlist=netlist,
                              checked_sources=" ".join(sources(checked_rtl)),
                              lowpower_sources=" ".join(sources(lowpower_rtl))))
    rc = run(["yosys", "-q", "-l", os.path.join(out, "prepare.log"), "-s", os.path.join(out, "prepare.ys")],
             os.path.join(out, "prepare.out"), args.timeout)
    if rc != 0:
        raise EquivError(f"yosys could not prepare the copies, see {out}/prepare.log")

    # Write the miter and the sby job
    with open(netlist) as handle:
        miter, outputs, registers = build_miter(module, qualified, qualifier, json.load(handle))
    os.remove(netlist)
    miter_file = os.path.join(out, "miter.sv")
    with open(miter_file, "w") as handle:
        handle.write(miter)
    job = os.path.join(out, "equiv.sby")
    with open(job, "w") as handle:
        handle.write(template("equiv.sby", module=module, depth=args.depth, timeout=args.timeout,
                              solver=args.solver, design=design, miter=miter_file))

    # Prove
    log = os.path.join(out, "sby.log")
    rc = run(["sby", "-f", "-d", os.path.join(out, "proof"), job], log, args.timeout + 120)
    result = parse_sby(log, args.depth)
    compared = f"{outputs} outputs, {registers} registers"
    status = "TIMEOUT" if rc is None else result["status"]
    if status == "PASS" and rc == 0:
        return "PASS", (f"induction depth {result['induction']}, base case {result['base']} steps, "
                        f"{compared}, {elapsed()}"), []
    if status == "FAIL":
        failed = sorted(result["failed"], key=lambda label: miter.find(f"{label}:"))
        listed = ", ".join(failed[:4]) + (f" and {len(failed) - 4} more" if len(failed) > 4 else "")
        text = f"{listed or 'an assertion'} failed at step {result['fail_step']}, {compared}, {elapsed()}"
        return "FAIL", text, failed
    if result["closed"]:
        induction = f"induction closed at depth {result['induction']}"
    elif status == "TIMEOUT":
        induction = "induction still open"
    else:
        induction = f"induction not closed within {args.depth} steps"
    bound = f"base case {result['base']} of {args.depth} steps without a failure"
    if status == "UNKNOWN":
        return "UNDECIDED", f"{induction}, {bound}, {compared}, {elapsed()}", []
    if status == "TIMEOUT":
        return "UNDECIDED", f"timeout after {args.timeout} s, {induction}, {bound}, {compared}, {elapsed()}", []
    return "FAIL", f"cannot run: sby ended with {status} (rc {rc}), see {log}, {elapsed()}", []


def read_bytes(path):
    if not os.path.isfile(path):
        return None
    with open(path, "rb") as handle:
        return handle.read()


def changed_modules(checked_rtl, lowpower_rtl):
    names = sorted(name for name in os.listdir(lowpower_rtl) if name.endswith(".sv"))
    return [name[:-3] for name in names
            if read_bytes(os.path.join(checked_rtl, name)) != read_bytes(os.path.join(lowpower_rtl, name))]


def mutant(lowpower_rtl, module, pattern, replacement, folder):
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(lowpower_rtl, folder)
    path = os.path.join(folder, f"{module}.sv")
    with open(path) as handle:
        text, count = re.subn(pattern, replacement, handle.read(), flags=re.S)
    if count != 1:
        raise EquivError(f"the fault matches {count} places in {module}.sv, not one")
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Lowpower sequential equivalence")
    parser.add_argument("--checked", required=True, help="checked RTL folder")
    parser.add_argument("--lowpower", required=True, help="lowpower RTL folder")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "equiv"))
    parser.add_argument("--run", choices=("proof", "negative", "both"), default="both")
    parser.add_argument("--module", action="append", help="only this module (repeatable)")
    parser.add_argument("--depth", type=int, default=8, help="steps, two a clock cycle")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a proof")
    # z3, because yices takes minutes a step on the memory miters that z3 closes in seconds
    parser.add_argument("--solver", default="z3")
    args = parser.parse_args()

    # Check the tools and folders
    missing = [tool for tool in ("yosys", "sby", "yosys-smtbmc", f"{args.solver}-smt2" if args.solver == "yices"
                                 else args.solver) if shutil.which(tool) is None]
    if missing:
        say(f"verdict FAIL, missing tools: {', '.join(missing)}")
        return 2
    for folder in (args.checked, args.lowpower):
        if not os.path.isdir(folder):
            say(f"verdict FAIL, no folder {folder}")
            return 2
    table = {entry[0]: entry for entry in MODULES}
    selected = args.module or list(table)
    unknown = [name for name in selected if name not in table]
    if unknown:
        say(f"verdict FAIL, not in the module table: {', '.join(unknown)}")
        return 2
    say(f"{os.path.abspath(args.checked)} against {os.path.abspath(args.lowpower)}, depth {args.depth}, "
        f"{args.solver}, out {args.out}")

    failures = []

    # Fail a module that the patch changes and the table leaves out
    if args.run in ("proof", "both") and not args.module:
        for name in changed_modules(args.checked, args.lowpower):
            if name not in table:
                say(f"{name} FAIL, changed by the patch but not in the module table, no proof")
                failures.append(name)

    # Prove each module
    if args.run in ("proof", "both"):
        for name in selected:
            _, qualified, qualifier = table[name]
            try:
                status, text, _ = prove(name, qualified, qualifier, args.checked, args.lowpower,
                                        os.path.join(args.out, name), args)
            except EquivError as error:
                status, text = "FAIL", f"cannot run: {error}"
            say(f"{name} {status}, {text}")
            if status != "PASS":
                failures.append(name)

    # Expect each broken copy to fail
    if args.run in ("negative", "both"):
        for name, fault, pattern, replacement, expected in NEGATIVES:
            if name not in selected:
                continue
            _, qualified, qualifier = table[name]
            out = os.path.join(args.out, "negative", name)
            try:
                mutant(args.lowpower, name, pattern, replacement, os.path.join(out, "rtl"))
                status, text, failed = prove(name, qualified, qualifier, args.checked, os.path.join(out, "rtl"),
                                             os.path.join(out, "equiv"), args)
            except EquivError as error:
                status, text, failed = "ERROR", f"cannot run: {error}", []

            # Count only a failure on a signal that the fault reaches, since other differences may fail first
            caught = [f"equal_{signal_name(signal)}" for signal in expected]
            if status == "FAIL" and set(caught) & set(failed):
                say(f"negative {name} ({fault}) FAIL as expected, {text}")
            elif status == "FAIL":
                say(f"negative {name} ({fault}) FAIL but not on {', '.join(expected)}, {text}")
                failures.append(f"negative {name}")
            else:
                say(f"negative {name} ({fault}) {status}, expected FAIL, {text}")
                failures.append(f"negative {name}")

    if failures:
        say(f"verdict FAIL: {', '.join(failures)}")
        return 1
    say("verdict PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
