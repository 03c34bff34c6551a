#!/usr/bin/env python3
"""Compare a level of one speed grade with the same level of another.

A speed grade drops in for another when the chip floorplan need not change:
the same outline, pins and, at the top, the same macro places and supply
grid. This compares the parts of two files that must agree:

  def:  DIEAREA, ROW and TRACKS lines, the PINS section (without the
        net names, which follow the netlist), and the name,
        master, place and orientation of every component whose master is
        one of the --macro names
  lef:  SIZE, CLASS, ORIGIN and SYMMETRY of the macro, and every PIN with
        its direction, use and shapes (obstructions may differ)
  grid: the SPECIALNETS section, wire by wire (the supply grid)

It prints CHECK PASS when every part agrees, and else each difference and
CHECK FAIL. A file that is missing or holds no part to compare fails.
"""

import argparse
import re
import sys


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail([f"{path}: {error.strerror}"])


def fail(problems):
    for problem in problems[:40]:
        print(f"fail: {problem}")
    if len(problems) > 40:
        print(f"fail: and {len(problems) - 40} more")
    print("CHECK FAIL")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\s*$", text, re.S | re.M)
    return match.group(1) if match else None


def statements(body):
    """The statements of a DEF section, each from '-' to ';', spaces joined."""
    return [" ".join(item.split()) for item in re.findall(r"-\s.*?;", body, re.S)]


def def_parts(text, macros):
    parts = {}
    die = re.findall(r"^DIEAREA .*;$", text, re.M)
    parts["DIEAREA"] = die
    parts["ROW"] = sorted(re.findall(r"^ROW .*;$", text, re.M))
    parts["TRACKS"] = sorted(re.findall(r"^TRACKS .*;$", text, re.M))
    pins = section(text, "PINS")
    # A pin's net takes the name that the netlist gives it (scan_out's is
    # the last chain net), so the net is left out.
    parts["PINS"] = sorted(re.sub(r" \+ NET \S+", "", item) for item in statements(pins)) if pins is not None else []
    components = section(text, "COMPONENTS") or ""
    placed = []
    for item in statements(components):
        fields = item.split()
        if len(fields) > 2 and fields[2] in macros:
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            placed.append(" ".join([fields[1], fields[2]] + (list(place.groups()[1:]) if place else ["unplaced"])))
    if macros:
        parts["macros"] = sorted(placed)
    return parts


def lef_parts(text, name):
    macro = re.search(rf"^MACRO {re.escape(name)}\n(.*?)^END {re.escape(name)}\s*$", text, re.S | re.M)
    if not macro:
        return {}
    body = macro.group(1)
    parts = {}
    for key in ("CLASS", "SIZE", "ORIGIN", "SYMMETRY"):
        found = re.findall(rf"^\s*{key} .*;$", body, re.M)
        # ORIGIN and SYMMETRY may be left out; CLASS and SIZE may not.
        if found or key in ("CLASS", "SIZE"):
            parts[key] = [" ".join(line.split()) for line in found]
    pins = []
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        lines = [" ".join(line.split()) for line in pin_body.splitlines() if line.strip()]
        pins.append(pin + ": " + " | ".join(lines))
    parts["PIN"] = sorted(pins)
    return parts


def compare(reference, candidate, labels):
    problems = []
    for key in reference:
        left, right = reference[key], candidate.get(key, [])
        if not left:
            problems.append(f"{key}: none in {labels[0]}")
            continue
        if left == right:
            print(f"same: {key}, {len(left)} entries")
            continue
        only_left = sorted(set(left) - set(right))
        only_right = sorted(set(right) - set(left))
        problems.append(f"{key}: {len(left)} in {labels[0]}, {len(right)} in {labels[1]}, "
                        f"{len(only_left)} only in the first, {len(only_right)} only in the second")
        for item in only_left[:5]:
            problems.append(f"  {key} only in {labels[0]}: {item[:160]}")
        for item in only_right[:5]:
            problems.append(f"  {key} only in {labels[1]}: {item[:160]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("kind", choices=["def", "lef", "grid"])
    parser.add_argument("reference", help="the file of the grade that is replaced")
    parser.add_argument("candidate", help="the file of the grade that drops in")
    parser.add_argument("--macro", action="append", default=[],
                        help="def: a master whose instances must stand alike; lef: the macro to compare")
    args = parser.parse_args()

    labels = (args.reference, args.candidate)
    texts = [read(path) for path in labels]
    if args.kind == "def":
        parts = [def_parts(text, set(args.macro)) for text in texts]
        if args.macro and not parts[0]["macros"]:
            fail([f"{labels[0]} places no instance of {', '.join(args.macro)}"])
    elif args.kind == "lef":
        if len(args.macro) != 1:
            fail(["lef: name one --macro"])
        parts = [lef_parts(text, args.macro[0]) for text in texts]
        for label, part in zip(labels, parts):
            if not part:
                fail([f"{label} holds no MACRO {args.macro[0]}"])
        for key in set(parts[1]) - set(parts[0]):
            parts[0][key] = []
    else:
        bodies = [section(text, "SPECIALNETS") for text in texts]
        for label, body in zip(labels, bodies):
            if body is None:
                fail([f"{label} holds no SPECIALNETS"])
        parts = [{"SPECIALNETS": sorted(" ".join(line.split()) for line in body.splitlines() if line.strip())}
                 for body in bodies]
    problems = compare(parts[0], parts[1], labels)
    if problems:
        fail(problems)
    print("CHECK PASS")


if __name__ == "__main__":
    main()
