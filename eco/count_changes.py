#!/usr/bin/env python3
import argparse
import re
import sys

# Fill, decap and tap cells are laid again around every edit and do not count.
PHYSICAL_ONLY = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
COMPONENT = re.compile(
    r"^-\s+(?P<name>\S+)\s+(?P<master>\S+)"
    r".*?\+\s+(?P<status>PLACED|FIXED|COVER)\s+\(\s*(?P<x>-?\d+)\s+(?P<y>-?\d+)\s*\)\s+(?P<orient>\S+)",
    re.S,
)


def read_components(path):
    components = {}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS "):
                break
        else:
            sys.exit(f"{path}: no COMPONENTS section")
        statement = ""
        for line in def_file:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement.strip())
            statement = ""
            if match is None or PHYSICAL_ONLY.search(match["master"]):
                continue
            components[match["name"]] = (match["master"], int(match["x"]), int(match["y"]), match["orient"])
    return components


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
    if total > args.limit:
        print(f"FAIL cell changes: {total}, limit {args.limit}")
        return 1
    print(f"PASS cell changes: {total}, limit {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
