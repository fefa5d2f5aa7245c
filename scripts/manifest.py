#!/usr/bin/env python3
# Hand-off views and manifest

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MANIFEST = "manifest.json"

# Exit codes: a view is missing or empty, or the hand-off could not be made
MISSING = 1
CANNOT_RUN = 2

LEVELS = [
    ("dar_lane", "base"),
    ("dar_lane", "final"),
    ("dar_desc", "base"),
    ("dar_top", "base"),
    ("dar_top", "final"),
    ("dar_top", "checked"),
]
ABSTRACT_LEVELS = ("dar_lane", "dar_desc")
CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]
MODES = ["func", "shift"]
NOTES = "integration.rst"
HEADING_RULE = re.compile(r"^([=\-~^\"'`#*+])\1*$")


def say(text):
    print(f"handoff: {text}", flush=True)


def view(level, revision, name, source, what):
    return {"path": f"{level}-{revision}/{name}", "level": level, "revision": revision, "view": what,
            "source": source}


def level_views(build, constraints, level, revision, sources):
    results = os.path.join(build, "flow", "results", "asap7", level, revision)
    abstract = os.path.join(build, "abstract", f"{level}-{revision}")
    checked = (level, revision) == ("dar_top", "checked")
    if checked:
        results = sources["checked_results"]
    views = []

    # Take the final top's layout from the drop-in's results, because top-final-dropin writes no build/dar_top-final.
    # Its netlist and parasitics there are the base top's. The checked top's views are all its own results.
    drop_in = (level, revision) == ("dar_top", "final")
    layout = os.path.join(build, f"{level}-{revision}", "final.gds")
    if drop_in or checked:
        layout = os.path.join(results, "6_final.gds")
    origin = ", the base top's" if drop_in else ""
    views.append(view(level, revision, f"{level}.gds", layout, "layout (GDS)"))

    # Abstract
    if level in ABSTRACT_LEVELS:
        views.append(view(level, revision, f"{level}.lef", os.path.join(abstract, f"{level}.lef"), "abstract (LEF)"))
        for corner, label in CORNERS:
            name = f"{level}_{corner}.lib"
            views.append(view(level, revision, name, os.path.join(abstract, name), f"timing view at {label} (Liberty)"))

    # Netlist and parasitics
    views.append(view(level, revision, f"{level}.v", os.path.join(results, "6_final.v"),
                      f"routed netlist with the scan chains (Verilog){origin}"))
    for corner, label in CORNERS:
        views.append(view(level, revision, f"{level}_{corner}.spef", os.path.join(results, f"6_final_{corner}.spef"),
                          f"parasitics at {label} (SPEF){origin}"))

    # Spare cell list
    spares = os.path.join(sources["spares"], f"{level}-{'base' if drop_in else revision}.txt")
    state = ", each used by the change or free" if checked else ""
    views.append(view(level, revision, f"{level}_spares.txt", spares,
                      f"spare cells with cell and location{state} (text, scripts/spare_list.py){origin}"))

    # Constraints, which the top reads with the revision in REV. The checked top keeps the final lanes.
    for mode in MODES:
        name = f"{level}_{mode}.sdc"
        what = f"constraints, {mode} mode (SDC)"
        if level == "dar_top":
            what += f", read with REV={'final' if checked else revision}"
        views.append(view(level, revision, name, os.path.join(constraints, name), what))

    # Change list of the checked top
    if checked:
        views.append(view(level, revision, f"{level}_changes.txt", sources["changes"],
                          "change against the final top: spares used with their places, nets rerouted, layers "
                          "and masks changed (text, scripts/change_list.py)"))
    return views


def all_views(build, constraints, sources):
    views = []
    for level, revision in LEVELS:
        views += level_views(build, constraints, level, revision, sources)
    views.append({"path": NOTES, "level": "dar_top", "revision": "all", "source": sources["notes"],
                  "view": "integration notes (reStructuredText), with what software sees in the checked state"})
    return views


def checked_sections(path):
    """Titles of the sections of the notes that speak of the checked state."""
    lines = open(path, encoding="utf-8").read().splitlines()
    titles = [index for index in range(len(lines) - 1) if lines[index].strip() and
              HEADING_RULE.match(lines[index + 1]) and len(lines[index + 1]) >= len(lines[index].rstrip())]
    found = []
    for number, start in enumerate(titles):
        end = titles[number + 1] if number + 1 < len(titles) else len(lines)
        title = lines[start].strip()
        if re.search(r"\bchecked\b", title, re.I) or any("``checked``" in line for line in lines[start + 2:end]):
            found.append(title)
    return found


def shown(path, root):
    relative = os.path.relpath(path, root)
    return path if relative.startswith("..") else relative


def git(root, *arguments):
    try:
        run = subprocess.run(["git", "-C", root, *arguments], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        say(f"FAIL cannot run git: {error}")
        sys.exit(CANNOT_RUN)
    if run.returncode != 0:
        say(f"FAIL git {' '.join(arguments)}: {run.stderr.strip()}")
        sys.exit(CANNOT_RUN)
    return run.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off views of both revisions and the checked state with a manifest")
    parser.add_argument("--root", default=ROOT, help="repository checkout")
    parser.add_argument("--build", help="build folder (default: ROOT/build)")
    parser.add_argument("--constraints", help="SDC folder (default: ROOT/constraints)")
    parser.add_argument("--out", help="hand-off folder (default: BUILD/handoff)")
    parser.add_argument("--spares", help="spare lists (default: BUILD/spares)")
    parser.add_argument("--checked-results", help="results of the checked top (default: "
                                                  "BUILD/flow/results/asap7/dar_top/checked)")
    parser.add_argument("--changes", help="change list of the checked top (default: "
                                          "BUILD/handoff-changes/dar_top-checked.txt)")
    parser.add_argument("--notes", help="integration notes (default: ROOT/doc/integration.rst)")
    parser.add_argument("--list", action="store_true", help="print the source of every view and stop")
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    build = args.build or os.path.join(root, "build")
    constraints = args.constraints or os.path.join(root, "constraints")
    out = args.out or os.path.join(build, "handoff")
    sources = {
        "spares": args.spares or os.path.join(build, "spares"),
        "checked_results": args.checked_results or os.path.join(build, "flow", "results", "asap7", "dar_top",
                                                                "checked"),
        "changes": args.changes or os.path.join(build, "handoff-changes", "dar_top-checked.txt"),
        "notes": args.notes or os.path.join(root, "doc", NOTES),
    }
    views = all_views(build, constraints, sources)

    if args.list:
        for item in views:
            print(item["source"])
        return

    # Drop an earlier manifest first, so that a failed run leaves none behind
    manifest_path = os.path.join(out, MANIFEST)
    if os.path.lexists(manifest_path):
        os.remove(manifest_path)

    # Check every source before anything is copied
    faults = 0
    for item in views:
        source = item["source"]
        if not os.path.isfile(source):
            say(f"missing {item['path']}: {shown(source, root)}")
            faults += 1
        elif os.path.getsize(source) == 0:
            say(f"empty {item['path']}: {shown(source, root)}")
            faults += 1

    # Find the note on the checked state
    sections = []
    if os.path.isfile(sources["notes"]) and os.path.getsize(sources["notes"]):
        sections = checked_sections(sources["notes"])
        if not sections:
            say(f"missing note on the checked state: no section of {shown(sources['notes'], root)} "
                "names ``checked``")
    problems = [f"{faults} of {len(views)} views missing or empty"] if faults else []
    if not sections:
        problems.append("no note on the checked state")
    if problems:
        say(f"FAIL {', '.join(problems)}, no manifest written")
        sys.exit(MISSING)
    say(f"all {len(views)} views found")

    # Record the checkout
    commit = git(root, "rev-parse", "HEAD").strip()
    changed = [line for line in git(root, "status", "--porcelain").splitlines() if line.strip()]
    state = "clean" if not changed else f"modified, {len(changed)} paths"
    say(f"commit {commit}, tree {state}")

    # Copy each view and hash the copy
    for item in views:
        target = os.path.join(out, item["path"])
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(item["source"], target)
        size = os.path.getsize(target)
        if size != os.path.getsize(item["source"]):
            say(f"FAIL {item['path']} changed while it was copied")
            sys.exit(CANNOT_RUN)
        item["bytes"] = size
        item["sha256"] = sha256(target)
        item["source"] = shown(item["source"], root)
        say(f"copied {item['path']} ({size:,} bytes)")

    # Every file in the folder must be listed
    listed = {item["path"] for item in views}
    unlisted = []
    for folder, _, names in os.walk(out):
        for name in names:
            path = os.path.relpath(os.path.join(folder, name), out)
            if path not in listed:
                unlisted.append(path)
    if unlisted:
        for path in sorted(unlisted):
            say(f"unlisted {path}")
        say(f"FAIL {len(unlisted)} files in {shown(out, root)} are not hand-off views, no manifest written")
        sys.exit(MISSING)

    # Write the manifest
    manifest = {
        "design": "Pennyroyal-DAR",
        "commit": commit,
        "tree": "clean" if not changed else "modified",
        "changed": changed,
        "notes": {"path": NOTES, "checked": sections},
        "files": [{key: item[key] for key in ("path", "level", "revision", "view", "bytes", "sha256", "source")}
                  for item in views],
    }
    with open(manifest_path + ".new", "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    os.replace(manifest_path + ".new", manifest_path)
    say(f"PASS {len(views)} views in {shown(out, root)}, manifest {shown(manifest_path, root)}")


if __name__ == "__main__":
    main()
