"""flow/flow.mk against release 1.1's copy: lines may be added anywhere, and lines may leave only the recipe of the
lane's metal-only stage ($(METAL_RES)/6_final.gds), which is no base or final stage, and only where its routing loop
became a call of the metal_route define whose body, with that call's arguments, is the loop that left"""

import argparse
import difflib
import sys

METAL_RULE = "$(METAL_RES)/6_final.gds:"
CALL = "\t$(call metal_route,$(metal_orfs),$(METAL_DIR))"


def rule_range(lines, head):
    start = next((i for i, line in enumerate(lines) if line.startswith(head)), None)
    if start is None:
        return None
    end = start
    while end + 1 < len(lines) and lines[end + 1].strip():
        end += 1
    return start, end


def define_body(lines, name):
    try:
        start = lines.index(f"define {name}")
        end = lines.index("endef", start)
    except ValueError:
        return None
    return lines[start + 1:end]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    args = parser.parse_args()
    with open(args.old) as handle:
        old = handle.read().splitlines()
    with open(args.new) as handle:
        new = handle.read().splitlines()
    removed = []
    for tag, i1, i2, _, _ in difflib.SequenceMatcher(None, old, new, autojunk=False).get_opcodes():
        if tag in ("replace", "delete"):
            removed.extend(range(i1, i2))
    if not removed:
        print("PASS flow/flow.mk: lines only added")
        return 0
    failures = []
    span = rule_range(old, METAL_RULE)
    outside = [i for i in removed if span is None or not span[0] <= i <= span[1]]
    for i in outside:
        failures.append(f"line {i + 1} left outside the lane's metal-only stage: {old[i].strip()}")
    body = define_body(new, "metal_route")
    if body is None:
        failures.append("no metal_route define")
    else:
        expected = [line.replace("$(1)", "$(metal_orfs)").replace("$(2)", "$(METAL_DIR)") for line in body]
        if [old[i] for i in removed] != expected:
            failures.append("the lines that left the metal-only stage differ from the metal_route define's body")
    new_span = rule_range(new, METAL_RULE)
    if new_span is None or CALL not in new[new_span[0]:new_span[1] + 1]:
        failures.append("the lane's metal-only stage does not call metal_route with its own arguments")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS flow/flow.mk: {len(removed)} lines of the lane's metal-only stage became its call of metal_route, "
          "equal after expansion; every other change is an added line")
    return 0


if __name__ == "__main__":
    sys.exit(main())
