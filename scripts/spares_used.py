"""Spare cells used by a metal-only change"""

import collections
import os
import re

SPARE_NAME = re.compile(r"^spare_\d+_")
COLUMNS = ("instance", "master", "x_um", "y_um", "use", "output_net")
# An origin may be written to two or three decimals, so it matches within 5 nm, far under one site
PLACE_TOLERANCE_UM = 0.005

Used = collections.namedtuple("Used", "instance master x y use net")


class ListError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read(path):
    """The list's rows by instance, in the order of the file."""
    if not os.path.isfile(path):
        raise ListError(f"no list of used spares at {path}")
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = f"{path} line {number}"
            if len(fields) != len(COLUMNS):
                raise ListError(f"{where} has {len(fields)} columns, not the {len(COLUMNS)} of "
                                f"'{' '.join(COLUMNS)}'")
            instance, master, x, y, use, net = fields
            try:
                place = float(x), float(y)
            except ValueError:
                raise ListError(f"{where}: origin '{x} {y}' is not two numbers") from None
            if not SPARE_NAME.match(instance):
                raise ListError(f"{where}: {instance} is not named as a spare (spare_<cluster>_<kind><index>)")
            if instance in rows:
                raise ListError(f"{where}: {instance} is listed twice")
            rows[instance] = Used(instance, master, *place, use, net)
    if not rows:
        raise ListError(f"{path} lists no spare cell")
    return rows


def faults(rows, block):
    """Each way in which the list and the routed database disagree."""
    dbu = block.getDbUnitsPerMicron()
    found = []
    for row in rows.values():
        inst = block.findInst(row.instance)
        if inst is None:
            found.append(f"{row.instance} is not in {block.getName()}")
            continue

        # Compare the cell and its place
        master = inst.getMaster().getName()
        if master != row.master:
            found.append(f"{row.instance} is {master}, not {row.master}")
        places = [inst.getLocation(), inst.getOrigin()]
        if not any(abs(x / dbu - row.x) <= PLACE_TOLERANCE_UM and abs(y / dbu - row.y) <= PLACE_TOLERANCE_UM
                   for x, y in places):
            x, y = places[0]
            found.append(f"{row.instance} stands at {x / dbu:.3f} {y / dbu:.3f} um, not {row.x:.3f} {row.y:.3f}")

        # Compare the output net
        nets = {plain(iterm.getNet().getName()) for iterm in inst.getITerms()
                if iterm.getIoType() == "OUTPUT" and iterm.getSigType() == "SIGNAL" and iterm.getNet()}
        if plain(row.net) not in nets:
            found.append(f"{row.instance} drives {', '.join(sorted(nets)) or 'no net'}, not {row.net}")
    return found
