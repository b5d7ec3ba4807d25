import re
import sys

INSET_UM = 0.8

text = open(sys.argv[1]).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS") + 1]

print("# Feed points at both ends of each met5 strap, written by flow/power_sources.py from the routed DEF.")
print("[power]")
for net in ("VDD", "VSS"):
    body = re.search(r"\n *- " + net + r" (.*?);\n", special, re.S).group(1)
    points = []
    for x0, y0, x1, y1 in re.findall(r"met5 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", body):
        if y0 != y1:
            sys.exit(f"{net}: met5 strap at x {x0} is not horizontal")
        y = int(y0) / dbu
        points.append((int(x0) / dbu + INSET_UM, y))
        points.append((int(x1) / dbu - INSET_UM, y))
    if not points:
        sys.exit(f"{net}: no met5 straps in {sys.argv[1]}")
    rows = ",\n  ".join(f'["met5", {x:.2f}, {y:.2f}]' for x, y in sorted(points, key=lambda p: (p[1], p[0])))
    print(f"sources.{net} = [\n  {rows},\n]")
