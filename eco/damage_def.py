#!/usr/bin/env python3
import argparse
import re

SITE_WIDTH = 460  # unithd, in database units
PHYSICAL_ONLY = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
PLACED = re.compile(r"^(\s*-\s+\S+\s+(\S+)\s.*\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")

parser = argparse.ArgumentParser()
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("--move", type=int, required=True, help="cells to move by one site")
args = parser.parse_args()

# The first placed logic cells of the COMPONENTS section move one site east; nothing else changes.
moved = 0
inside = False
with open(args.def_in) as source, open(args.def_out, "w") as target:
    for line in source:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        match = PLACED.match(line) if inside and moved < args.move else None
        if match and not PHYSICAL_ONLY.search(match[2]):
            line = f"{match[1]}{int(match[3]) + SITE_WIDTH}{match[4]}\n"
            moved += 1
        target.write(line)
if moved != args.move:
    raise SystemExit(f"only {moved} of {args.move} cells could be moved")
print(f"moved {moved} cells in {args.def_out}")
