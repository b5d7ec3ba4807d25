import re
import sys

# ORIGINS
# The layout tool names each cell that it adds after its step, so the prefix tells its origin.
# Cells of synthesis carry the RTL's register names or a bare number.
ORIGINS = [
    ("rebuffering", r"^rebuffer\d"),
    ("slew and load", r"^(load_slew|max_cap)\d"),
    ("hold", r"^hold\d"),
    ("remapping", r"^remap\d"),
    ("port buffers", r"^(input|output)\d"),
    ("clock tree", r"^(clk(buf|load|inv)|sram_clock_delay|clock_(entry|root|node|tap))"),
    ("antenna", r"^(ANTENNA_|antbuf|antload)"),
    ("spares", r"^spare_"),
    ("taps", r"^TAP_"),
    ("fill", r"^FILLER_"),
    ("synthesis", r"^(_\d+_|[a-z_]+\[|g_|u_)"),
]

counts = {name: 0 for name, _ in ORIGINS}
unknown = []
in_components = False
with open(sys.argv[1]) as def_file:
    for line in def_file:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"^\s*-\s+(\S+)\s", line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            for origin, pattern in ORIGINS:
                if re.match(pattern, name):
                    counts[origin] += 1
                    break
            else:
                unknown.append(name)

if not in_components:
    sys.exit("no COMPONENTS section in " + sys.argv[1])
for origin, _ in ORIGINS:
    print(f"{origin}: {counts[origin]}")
added = sum(counts[name] for name in ("rebuffering", "slew and load", "hold", "remapping", "port buffers"))
print(f"added by repair: {added}")
if unknown:
    sys.exit(f"{len(unknown)} cells of no known origin, such as {unknown[0]}")
