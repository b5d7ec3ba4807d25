#!/usr/bin/env python3
import argparse
import re
import sys

# A spare's inputs sit on tie nets until it is used. The clock of a spare flop is wired in the base.
TIE_NET = re.compile(r"^spare_.*_low_\d+$")
SPARE = re.compile(r"^spare_(?!.*_tie_\d+$)")
NET = re.compile(r"^-\s+(?P<name>\S+)(?P<body>.*)$", re.S)
PIN = re.compile(r"\(\s*(?P<inst>\S+)\s+(?P<pin>\S+)\s*\)")
COMPONENT = re.compile(
    r"^-\s+(?P<name>\S+)\s+(?P<master>\S+)"
    r".*?\+\s+(?P<status>PLACED|FIXED|COVER)\s+\(\s*(?P<x>-?\d+)\s+(?P<y>-?\d+)\s*\)\s+(?P<orient>\S+)",
    re.S,
)


# The statements of one DEF section, each joined over its lines
def section_statements(path, section):
    with open(path) as def_file:
        for line in def_file:
            if line.startswith(f"{section} "):
                break
        else:
            sys.exit(f"{path}: no {section} section")
        statement = ""
        for line in def_file:
            if line.startswith(f"END {section}"):
                return
            statement += line
            if statement.rstrip().endswith(";"):
                yield statement.strip()
                statement = ""
    sys.exit(f"{path}: the {section} section does not end")


def read_components(path):
    components = {}
    for statement in section_statements(path, "COMPONENTS"):
        match = COMPONENT.match(statement)
        if match is None:
            sys.exit(f"{path}: cannot read the component statement {statement[:80]}")
        components[match["name"]] = (match["master"], int(match["x"]), int(match["y"]), match["orient"])
    return components


# Spares whose pins reach a net other than a tie or a clock
def used_spares(path):
    used = set()
    for statement in section_statements(path, "NETS"):
        match = NET.match(statement)
        if match is None:
            sys.exit(f"{path}: cannot read the net statement {statement[:80]}")
        if TIE_NET.match(match["name"]):
            continue
        for pin in PIN.finditer(match["body"].split("+")[0]):
            if SPARE.match(pin["inst"]) and pin["pin"] != "CLK":
                used.add(pin["inst"])
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the layout that the ECO starts from")
    parser.add_argument("final", help="DEF of the ECO layout")
    parser.add_argument("--limit", type=int, required=True, help="most cells that may change")
    args = parser.parse_args()

    start = read_components(args.start)
    final = read_components(args.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    kept = sorted(set(start) & set(final))
    resized = [name for name in kept if start[name][0] != final[name][0]]
    moved = [name for name in kept if start[name][1:] != final[name][1:]]

    for name in added:
        print(f"added {name} {final[name][0]}")
    for name in removed:
        print(f"removed {name} {start[name][0]}")
    for name in resized:
        print(f"resized {name} {start[name][0]} to {final[name][0]}")
    for name in moved:
        before = start[name]
        after = final[name]
        print(f"moved {name} from {before[1]} {before[2]} {before[3]} to {after[1]} {after[2]} {after[3]}")

    # A resized cell that also moved is counted once.
    total = len(added) + len(removed) + len(set(resized) | set(moved))
    print(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}, "
          f"changed {total} of {len(start)}")
    spares = {name: master for name, (master, *_) in start.items() if SPARE.match(name)}
    if not spares:
        print(f"FAIL spares: none in {args.start}")
        return 1
    used = used_spares(args.final) & set(spares)
    kinds = sorted(set(spares.values()))
    for kind in kinds:
        placed = sum(1 for master in spares.values() if master == kind)
        taken = sum(1 for name in used if spares[name] == kind)
        if taken:
            print(f"spares used {kind.replace('sky130_fd_sc_hd__', '')}: {taken} of {placed}")
    print(f"spares used {len(used)} of {len(spares)}")

    if total > args.limit:
        print(f"FAIL cell changes: {total}, limit {args.limit}")
        return 1
    print(f"PASS cell changes: {total}, limit {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
