"""Checked top, netlist patch on spare cells"""

import gzip
import math
import os
import random
import re
import sys

import odb
from openroad import Design, Tech

# The descriptor check as spare gates, in the polarity of the flops' QN outputs: d40 to d49 are the inverted bits
# 40 to 49 of the registered read reply, error_n the inverted error bit. The last gate gives the inverted failed
# bit, which takes the error register's functional loads. Each gate is (name, cell, {pin: source}). A majority
# gate with one input left on its cluster's tie net (source "tie") is a two-input AND, which keeps the patch to the
# four NAND2 cells of two clusters.
REPLY_BITS = range(40, 50)
GATES = [
    ("format_high", "NAND2", {"A": "d47", "B": "d46"}),
    ("format_middle", "NAND2", {"A": "d45", "B": "d44"}),
    ("format_upper_zero", "NOR2", {"A": "format_high", "B": "format_middle"}),
    ("format_low_pair", "NAND2", {"A": "d41", "B": "d40"}),
    ("format_top_both", "NOR2", {"A": "d43", "B": "d42"}),
    ("format_top_zero", "MAJ", {"A": "d43", "B": "d42", "C": "tie"}),
    ("format_low_zero", "MAJ", {"A": "d41", "B": "d40", "C": "tie"}),
    ("format_low_valid", "AOI22", {"A1": "format_top_both", "A2": "format_low_pair", "B1": "format_top_zero",
                                   "B2": "format_low_zero"}),
    ("format_invalid", "NAND2", {"A": "format_upper_zero", "B": "format_low_valid"}),
    ("swizzle_error_n", "OAI21", {"A1": "d49", "A2": "d48", "B": "error_n"}),
    ("failed_n", "NOR2", {"A": "format_invalid", "B": "swizzle_error_n"}),
]
OUTPUT = "failed_n"
NET_PREFIX = "descriptor_check_"
SPARE_MASTER = {"NAND2": "NAND2x1_", "NOR2": "NOR2x1_", "AOI22": "AOI22x1_", "OAI21": "OAI21x1_", "MAJ": "MAJx2_"}
ERROR_REGISTER = "u_axi.r_main_error$"
DATA_REGISTER = "u_axi.r_main_data[%d]$"
CHANGED_REGISTERS = ["u_axi.reply_error$", "u_axi.error_valid$"]
RANDOM_CONTEXTS = 32
SEED = 7


def say(text):
    print(f"metal_eco_top: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


# Liberty: each cell's output functions and whether it stores state
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            direction = None
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match:
                    cell = cells.setdefault(match.group(1), {"outputs": {}, "inputs": set(), "state": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text):
                    cell["state"] = True
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input":
                        cell["inputs"].add(pin)
                    continue
                match = re.match(r"function\s*:\s*\"(.*)\"", text)
                if match and pin and direction == "output":
                    cell["outputs"][pin] = match.group(1)
    return cells


# Liberty function text to a function of bit-parallel integers
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!'*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", [parse_unary()])
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        else:
            token = take()
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"unread function {text}")

    def evaluate(node, values, mask):
        kind, argument = node
        if kind == "pin":
            return values[argument]
        if kind == "const":
            return mask if argument else 0
        parts = [evaluate(child, values, mask) for child in argument]
        if kind == "not":
            return mask ^ parts[0]
        result = parts[0]
        for part in parts[1:]:
            if kind == "and":
                result &= part
            elif kind == "or":
                result |= part
            else:
                result ^= part
        return result

    return lambda values, mask: evaluate(tree, values, mask)


# Gate-level Verilog from synthesis: instances with their pin connections
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            if re.match(r"\s*assign\b", statement):
                fail(f"{path}: an assign statement, which this reader does not follow: {statement.strip()[:80]}")
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)", match.group(3)):
            connections[pin] = re.sub(r"\s+", "", net.lstrip("\\")) if net.startswith("\\") else net.strip()
        instances[match.group(2).lstrip("\\")] = (match.group(1), connections)
    return instances


def find_instance(instances, prefix):
    names = [name for name in instances if name.startswith(prefix)]
    if len(names) != 1:
        fail(f"{len(names)} instances named {prefix}* in the netlist")
    return names[0]


# Next-state cone of a register: combinational cells back to flops, ports and macros
def cone(instances, cells, register, drivers):
    sources = {}
    order = []
    seen = set()

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            sources[net] = ("net", net)
            return
        name, pin = driver
        master, connections = instances[name]
        if cells[master]["state"]:
            sources[net] = ("flop", name, pin)
            return
        for input_pin in cells[master]["inputs"]:
            if input_pin in connections:
                visit(connections[input_pin])
        order.append((name, net))

    master, connections = instances[register]
    visit(connections["D"])
    return connections["D"], sources, order


def drivers_of(instances, cells):
    drivers = {}
    for name, (master, connections) in instances.items():
        if master not in cells:
            continue
        for pin in cells[master]["outputs"]:
            if pin in connections:
                drivers[connections[pin]] = (name, pin)
    return drivers


def simulate(instances, cells, functions, root, sources, order, values, mask):
    nets = {}
    for net, source in sources.items():
        if re.fullmatch(r"1'[hb][01]", net):
            nets[net] = mask if net.endswith("1") else 0
        else:
            nets[net] = values[source]
    for name, net in order:
        master, connections = instances[name]
        pin = next(pin for pin in cells[master]["outputs"] if connections.get(pin) == net)
        inputs = {input_pin: nets[connections[input_pin]] for input_pin in cells[master]["inputs"]
                  if input_pin in connections}
        nets[net] = functions[(master, pin)](inputs, mask)
    return nets[root]


# The template against the two syntheses: at both changed registers, the checked synthesis must equal the final
# synthesis with its error bit replaced by the template's output, over every value of the eleven inputs in each of
# RANDOM_CONTEXTS random states of the rest of the cone
def check_template(old_path, new_path, cells, report):
    old = read_netlist(old_path)
    new = read_netlist(new_path)
    functions = {}
    for netlist in (old, new):
        for master, _ in netlist.values():
            if master in cells:
                for pin, text in cells[master]["outputs"].items():
                    if (master, pin) not in functions:
                        functions[(master, pin)] = compile_function(text)
    patterns = 2048 * RANDOM_CONTEXTS
    mask = (1 << patterns) - 1
    block = [sum(1 << index for index in range(2048) if index >> bit & 1) for bit in range(11)]
    exhaustive = [sum(chunk << (2048 * context) for context in range(RANDOM_CONTEXTS)) for chunk in block]

    # Template output from the eleven inputs
    values = {f"d{bit}": exhaustive[index] for index, bit in enumerate(REPLY_BITS)}
    values["error_n"] = exhaustive[10]
    values["tie"] = 0
    gate_cells = {kind: prefix + "ASAP7_75t_L" for kind, prefix in SPARE_MASTER.items()}
    for name, kind, pins in GATES:
        master = gate_cells[kind]
        function = compile_function(cells[master]["outputs"]["Y"])
        values[name] = function({pin: values[source] for pin, source in pins.items()}, mask)
    template = values[OUTPUT]

    generator = random.Random(SEED)
    context = {}
    lines = []
    for prefix in CHANGED_REGISTERS:
        old_register = find_instance(old, prefix)
        new_register = find_instance(new, prefix)
        results = []
        for netlist, register in ((old, old_register), (new, new_register)):
            drivers = drivers_of(netlist, cells)
            root, sources, order = cone(netlist, cells, register, drivers)
            inputs = {}
            for net, source in sources.items():
                if re.fullmatch(r"1'[hb][01]", net):
                    continue
                key = source if source[0] == "net" else (source[0], re.sub(r"\$.*", "", source[1]), source[2])
                if key[0] == "flop" and key[1] == ERROR_REGISTER.rstrip("$"):
                    inputs[source] = template if netlist is old else exhaustive[10]
                    continue
                bit = re.fullmatch(r"u_axi\.r_main_data\[(\d+)\]", key[1]) if key[0] == "flop" else None
                if bit and int(bit.group(1)) in REPLY_BITS and key[2] == "QN":
                    inputs[source] = exhaustive[list(REPLY_BITS).index(int(bit.group(1)))]
                    continue
                if key not in context:
                    if netlist is new:
                        fail(f"{prefix} reads {key} in the checked synthesis and not in the final one")
                    context[key] = generator.getrandbits(patterns)
                inputs[source] = context[key]
            results.append(simulate(netlist, cells, functions, root, sources, order, inputs, mask))
            lines.append(f"{prefix} {'final' if netlist is old else 'checked'}: {len(order)} cells, "
                         f"{len(sources)} inputs")
        differences = bin(results[0] ^ results[1]).count("1")
        lines.append(f"{prefix} differs in {differences} of {patterns} patterns")
        if differences:
            report.extend(lines)
            fail(f"the template does not give the checked synthesis at {prefix} ({differences} patterns differ)")
    report.extend(lines)
    return lines


def location(inst, dbu):
    x, y = inst.getLocation()
    return x / dbu, y / dbu


def find_db_instance(block, prefix):
    escaped = prefix.replace("[", "\\[").replace("]", "\\]")
    found = [inst for inst in block.getInsts() if inst.getName().startswith(escaped)]
    if len(found) != 1:
        fail(f"{len(found)} instances named {prefix}* in the routed database")
    return found[0]


def is_buffer(master):
    return re.match(r"(BUF|HB)\w*_ASAP7", master.getName()) is not None


# A load serves only the scan chain when it is a scan input, or a buffer whose loads all serve only the chain
def scan_only(iterm):
    if iterm.getMTerm().getName() == "SI":
        return True
    inst = iterm.getInst()
    if not is_buffer(inst.getMaster()):
        return False
    outputs = [other for other in inst.getITerms() if other.isOutputSignal() and other.getNet() is not None]
    loads = [load for output in outputs for load in output.getNet().getITerms() if load.isInputSignal()]
    return bool(loads) and all(scan_only(load) for load in loads)


def free_spare(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return all(iterm.getNet() is None for iterm in outputs) and all(
        iterm.getNet() is not None and re.fullmatch(r"spare_\d+_tie", iterm.getNet().getName()) for iterm in inputs)


def main():
    folder = os.environ["METAL_ECO_DIR"]
    os.makedirs(folder, exist_ok=True)
    report = []

    # Decode only the low nibble of the format, for the negative test, which must fail the template check
    if os.environ.get("METAL_ECO_FAULT") == "low_nibble":
        say("fault: the format's upper bits are left out")
        GATES[:] = [(name, kind, {pin: "format_low_valid" if source == "format_upper_zero" else source
                                  for pin, source in pins.items()}) for name, kind, pins in GATES]
    elif os.environ.get("METAL_ECO_FAULT"):
        fail(f"unknown fault {os.environ['METAL_ECO_FAULT']}")

    # Check the template against the syntheses
    cells = read_liberty(os.environ["LIB_FILES"].split())
    say(f"read {len(cells)} cells from Liberty")
    check_template(os.environ["METAL_ECO_FINAL_SYNTH"], os.environ["METAL_ECO_CHECKED_SYNTH"], cells, report)
    say("the template equals the checked synthesis at " + " and ".join(CHANGED_REGISTERS))

    # Read the routed start
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["METAL_ECO_START"])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Sources in the routed database
    sources = {}
    places = {}
    for bit in REPLY_BITS:
        register = find_db_instance(block, DATA_REGISTER % bit)
        sources[f"d{bit}"] = register.findITerm("QN").getNet()
        places[f"d{bit}"] = location(register, dbu)
    error_register = find_db_instance(block, ERROR_REGISTER)
    error_net = error_register.findITerm("QN").getNet()
    sources["error_n"] = error_net
    places["error_n"] = location(error_register, dbu)

    # Split the error bit's loads: the scan chain keeps the register's own net
    loads = [iterm for iterm in error_net.getITerms() if iterm.isInputSignal()]
    moved = [iterm for iterm in loads if not scan_only(iterm)]
    kept = [iterm for iterm in loads if scan_only(iterm)]
    for iterm in loads:
        inst = iterm.getInst()
        if is_buffer(inst.getMaster()) and not scan_only(iterm):
            fail(f"{inst.getName()} buffers the error bit for functional loads, which the patch does not split")
    if not moved:
        fail(f"{error_net.getName()} has no functional load")
    for iterm in moved:
        report.append(f"functional load of {error_net.getName()}: {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
    for iterm in kept:
        report.append(f"scan load kept on {error_net.getName()}: {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
    load_place = [location(iterm.getInst(), dbu) for iterm in moved]

    # Choose the nearest free spare of each gate's kind, in order from the registers to the loads
    spares = {kind: [inst for inst in block.getInsts()
                     if re.match(r"spare_\d+_", inst.getName()) and inst.getMaster().getName().startswith(prefix)
                     and free_spare(inst)] for kind, prefix in SPARE_MASTER.items()}
    chosen = {}
    for name, kind, pins in GATES:
        points = [places[source] for source in pins.values() if source != "tie"]
        if name == OUTPUT:
            points += load_place * len(pins)
        target = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        free = [inst for inst in spares[kind] if inst not in chosen.values()]
        if not free:
            fail(f"no free {kind} spare left for {name}")
        best = min(free, key=lambda inst: math.dist(location(inst, dbu), target))
        chosen[name] = best
        places[name] = location(best, dbu)

    # Move single gates to other free spares, or swap two, while the new wiring's half-perimeter falls
    # The greedy pass fills the nearest cluster first and leaves later gates far apart.
    consumers = {}
    for name, kind, pins in GATES:
        for source in pins.values():
            if source != "tie":
                consumers.setdefault(source, []).append(name)

    def wiring(places):
        total = 0.0
        for source, names in consumers.items():
            points = [places[source]] + [places[name] for name in names]
            if source == OUTPUT:
                points += load_place
            total += max(x for x, _ in points) - min(x for x, _ in points)
            total += max(y for _, y in points) - min(y for _, y in points)
        return total + sum(math.dist(places[OUTPUT], point) for point in load_place)

    before = wiring(places)
    improved = True
    while improved:
        improved = False
        for name, kind, pins in GATES:
            current = wiring(places)
            for inst in spares[kind]:
                if inst in chosen.values():
                    continue
                trial = dict(places)
                trial[name] = location(inst, dbu)
                if wiring(trial) < current - 1e-6:
                    chosen[name] = inst
                    places[name] = trial[name]
                    current = wiring(trial)
                    improved = True
            for other, other_kind, _ in GATES:
                if other == name or other_kind != kind:
                    continue
                trial = dict(places)
                trial[name], trial[other] = places[other], places[name]
                if wiring(trial) < current - 1e-6:
                    chosen[name], chosen[other] = chosen[other], chosen[name]
                    places[name], places[other] = trial[name], trial[other]
                    current = wiring(trial)
                    improved = True
    say(f"new wiring {before:.1f} um after the nearest spares, {wiring(places):.1f} um after moves")
    for name, kind, pins in GATES:
        say(f"{name} ({kind}) on {chosen[name].getName()} at {places[name][0]:.2f} {places[name][1]:.2f} um")

    # Connect the spares
    # The spares and their tie nets are dont_touch, which stops connect and disconnect, so it is lifted for the edit.
    touched = {error_net.getName()} | {sources[f"d{bit}"].getName() for bit in REPLY_BITS}
    for name, kind, pins in GATES:
        inst = chosen[name]
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isInputSignal() and net is not None and pins.get(iterm.getMTerm().getName()) != "tie":
                net.setDoNotTouch(False)
                touched.add(net.getName())
                iterm.disconnect()
        net = odb.dbNet_create(block, NET_PREFIX + name)
        if net is None:
            fail(f"net {NET_PREFIX + name} exists already")
        sources[name] = net
        touched.add(net.getName())
    for name, kind, pins in GATES:
        inst = chosen[name]
        inst.findITerm("Y").connect(sources[name])
        for pin, source in pins.items():
            if source != "tie":
                inst.findITerm(pin).connect(sources[source])
    for iterm in moved:
        iterm.disconnect()
        iterm.connect(sources[OUTPUT])
    for name in chosen:
        chosen[name].setDoNotTouch(True)
    for name in touched:
        net = block.findNet(name)
        if re.fullmatch(r"spare_\d+_tie", name):
            net.setDoNotTouch(True)

    # Take the wires off every net whose pins changed
    for name in sorted(touched):
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    say(f"{len(GATES)} spares connected, {len(touched)} nets to route")

    # Write the edit, the spares used and the nets to route
    with open(os.path.join(folder, "touched_nets.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(touched)))
    with open(os.path.join(folder, "spares_used.txt"), "w") as handle:
        handle.write("# instance master x_um y_um use output_net\n")
        for name, kind, pins in GATES:
            inst = chosen[name]
            x, y = location(inst, dbu)
            handle.write(f"{inst.getName()} {inst.getMaster().getName()} {x:.3f} {y:.3f} {name} {NET_PREFIX + name}\n")
    with open(os.path.join(folder, "edit.txt"), "w") as handle:
        for name, kind, pins in GATES:
            inst = chosen[name]
            connections = " ".join(f"{pin}={inst.findITerm(pin).getNet().getName()}" for pin in pins)
            handle.write(f"{inst.getName()} {kind} {connections} Y={NET_PREFIX + name}\n")
        for iterm in moved:
            handle.write(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} "
                         f"{error_net.getName()} -> {NET_PREFIX + OUTPUT}\n")
    with open(os.path.join(folder, "term_check.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    design.writeDef(os.path.join(folder, "patched.def"))
    say("wrote patched.def")


if __name__ == "__main__":
    main()
