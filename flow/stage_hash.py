#!/usr/bin/env python3
"""Stage fingerprint for the flow"""

import argparse
import hashlib
import os
import shlex
import sys

import yaml

# Variables that variables.yaml leaves out, by the first stage that reads them in this flow
PROJECT_STAGES = {
    "ADDITIONAL_LEFS": "floorplan",
    "CORNERS": "floorplan",
    "SLOW_LIB_FILES": "floorplan",
    "FAST_LIB_FILES": "floorplan",
    "FLOORPLAN_PY": "floorplan",
    "PLAN_TCL": "floorplan",
    "HARD_LEFS": "floorplan",
    "HARD_SLOW_LIBS": "floorplan",
    "HARD_FAST_LIBS": "floorplan",
    "SRAM_MACROS": "synth",
    "SCAN_CHAINS": "place",
    "SCAN_SYNC_FIRST_STAGE": "place",
    "SCAN_STITCH_TCL": "place",
    "SPARES_TCL": "place",
    "SPARE_SHARE": "place",
    "SPARE_REACH_UM": "place",
    "SPARE_VT": "place",
    "SPARE_CHANNEL_UM": "place",
    "SPARE_PIN_MARGIN_UM": "place",
    "SHIFT_SDC": "report",
    "TYPICAL_LIB_FILES": "report",
}

# Outputs of the last stages, and the partition layouts that only the final merge reads, named by variables that
# every stage sees: their names count, their content not. The floorplan generator counts by the Tcl that it
# writes for each level (PLAN_TCL and the pin and macro files), so that an edit for one level reruns no other.
OUTPUTS = {"GDS_FINAL_FILE", "GDS_MERGED_FILE", "ADDITIONAL_GDS", "FLOORPLAN_PY"}

# Paths, bookkeeping and sign-off settings that change nothing in the result
IGNORED = {"WORK_HOME", "LOG_DIR", "REPORTS_DIR", "OBJECTS_DIR", "RESULTS_DIR", "ISSUE_VARIABLES",
           "ISSUE_VARIABLES_NAMES", "UNSET_VARIABLES_NAMES", "COMMAND_LINE_ARGS", "RESULTS_ODB", "RESULTS_DEF",
           "RESULTS_GDS", "RESULTS_OAS", "RESULTS_V", "KLAYOUT_VERSION", "KLAYOUT_ENV_VAR_IN_PATH", "TIME_TEST",
           "TIME_CMD", "MAKEFILES", "MFLAGS", "GNUMAKEFLAGS", "OLDPWD", "SHLVL", "_", "TERM", "DISPLAY",
           "PYTHONPATH", "TMPDIR", "USER", "LOGNAME", "LANG", "LC_ALL", "HOSTNAME", "SIGNOFF_FLAGS", "SIGNOFF_JOBS"}


def read_vars(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("export ") or "=" not in line:
                continue
            name, _, value = line[len("export "):].partition("=")
            try:
                words = shlex.split(value)
            except ValueError:
                words = [value]
            values[name] = " ".join(words)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage", choices=["synth", "floorplan", "place", "cts", "grt", "route", "final"])
    parser.add_argument("vars", help="vars.sh written by the ORFS target vars")
    parser.add_argument("--with", dest="extra", nargs="*", default=[], help="further files to fingerprint")
    parser.add_argument("--list", help="write what went into the fingerprint to this file")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    with open(os.path.join(flow_home, "scripts", "variables.yaml")) as handle:
        known = yaml.safe_load(handle)
    values = read_vars(args.vars)
    project = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    outside = [os.path.realpath(flow_home), os.path.realpath(os.environ.get("PDK_ROOT", "/opt/pdk"))]

    # The partition layouts that only the final merge reads count by name in every variable that lists them
    merged = set(values.get("ADDITIONAL_GDS", "").split())
    # The partitions' abstracts count by name at synthesis, which does not read them (Yosys reads no LEF, and the
    # partitions are black boxes), and by content from the floorplan on, whose stamp waits for them. Counted by
    # content at synthesis, the top's fingerprint in an empty build folder was taken before they existed and
    # changed once they did, so a later make built the whole base top again from synthesis.
    abstract_dir = values.get("ABSTRACT_DIR", "")
    if args.stage == "synth" and abstract_dir:
        prefix = os.path.join(os.path.realpath(abstract_dir), "")
        merged |= {word for value in values.values() for word in value.split()
                   if os.path.realpath(word).startswith(prefix)}

    digest = hashlib.sha256()
    used = []
    listing = []
    for name in sorted(values):
        if name in IGNORED:
            continue
        if name in known:
            stages = known[name].get("stages", ["All stages"])
            if args.stage not in stages and "All stages" not in stages:
                continue
        elif PROJECT_STAGES.get(name, args.stage) != args.stage:
            continue
        digest.update(f"{name}={values[name]}\n".encode())
        used.append(name)
        listing.append(f"{name}={values[name]}")
        for word in values[name].split():
            if name in OUTPUTS or word in merged:
                continue
            if os.path.isfile(word) and not any(os.path.realpath(word).startswith(p) for p in outside):
                with open(word, "rb") as handle:
                    content = hashlib.sha256(handle.read()).hexdigest()
                digest.update(bytes.fromhex(content))
                listing.append(f"  {word} {content}")
    for path in args.extra:
        with open(path, "rb") as handle:
            content = hashlib.sha256(handle.read()).hexdigest()
        digest.update(path.replace(project, "").encode())
        digest.update(bytes.fromhex(content))
        listing.append(f"{path} {content}")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(listing) + "\n")
    print(digest.hexdigest())
    print(f"stage_hash: {args.stage}: {len(used)} variables, {len(args.extra)} further files", file=sys.stderr)


if __name__ == "__main__":
    main()
