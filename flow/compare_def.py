import re
import sys


def sections(path):
    text = open(path).read()
    found = {"die area": re.findall(r"^DIEAREA .*$", text, re.M)}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            sys.exit(f"{path}: no {name} section")
        found[name] = [entry.strip() for entry in match.group(1).split(";\n") if entry.strip()]
    # Macros by their SRAM masters, and clock nets by their use.
    found["macros"] = [entry for entry in found["COMPONENTS"] if "sky130_sram_" in entry]
    found["clock nets"] = [entry for entry in found["NETS"] if "+ USE CLOCK" in entry]
    return found


reference = sections(sys.argv[1])
candidate = sections(sys.argv[2])
labels = {"die area": "die area", "macros": "macro places", "PINS": "pin places", "SPECIALNETS": "supply grid",
          "clock nets": "clock nets", "COMPONENTS": "every cell's place", "NETS": "every net's wires"}
failed = 0
for key, label in labels.items():
    if not reference[key]:
        print(f"FAIL {label}: none in {sys.argv[1]}")
        failed += 1
    elif reference[key] == candidate[key]:
        print(f"PASS {label}: {len(reference[key])} the same")
    else:
        changed = sum(1 for a, b in zip(reference[key], candidate[key]) if a != b)
        print(f"FAIL {label}: {len(reference[key])} and {len(candidate[key])}, {changed} differ at the same position")
        failed += 1
print(f"{len(labels) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
