"""Power by share, from sign-off's per-instance power table.

    python3 flow/power_shares.py INSTANCES.tsv FINAL.def CLOCK_CELLS.tsv LEF... [--macro-mw MW]

INSTANCES.tsv is sign-off's power/instances.tsv (watts per instance: internal, switching, leakage),
FINAL.def the layout that it was run on, CLOCK_CELLS.tsv the table of flow/clock_structure.tcl for
the same layout, and the LEFs give the cells' pin directions. Each instance is put in one share:

  SRAM macros        the eight macros (the per-macro figure of the limits added as --macro-mw)
  flops              sequential cells other than clock gates
  clock upper        cells from the clock port to the leaf drivers' inputs
  clock leaf         cells whose clock nets reach the free flops, the gates and the SRAM clock pins
  clock gates        the gates, and the cells of the subtrees below them
  rebuffering: ...   the repair tool's rebuffering cells, by the class of the net they sit on
  other repair       slew and load, hold, remapping and port buffers
  logic and rest     synthesized logic, spares, ties, antenna diodes

A net's switching power is charged to its driver. The rebuffering classes follow the buffer tree
that a cell belongs to, from its root driver to the cells it reaches, in this order:
  scan enable and resets   the tree's root is the scan enable, test mode or a reset port, or a
                           reset synchronizer, or most of its loads are scan enable or reset pins
  SRAM pins                the tree reaches an SRAM input
  channel                  the tree joins the lanes' side of the channel to the banks' side, over
                           at least CHANNEL_SPAN_UM between its root and a load
  control and enable       the tree has at least FANOUT_LIMIT loads
  setup repair             every other rebuffering cell
Cells of synthesis carry no module name, so a cell's side is that of the nearest named flops.
Every instance of the table must be found in the layout and every cell given a share, or the
script fails.
"""
import collections
import csv
import math
import re
import sys

CHANNEL_SPAN_UM = 400.0
FANOUT_LIMIT = 16
REBUFFER = re.compile(r"^rebuffer\d")
OTHER_REPAIR = re.compile(r"^(load_slew|max_cap|hold|remap|input|output|split|wire)\d")
CONSTANT_ROOTS = {"scan_en", "test_mode", "rst_n", "presetn"}
CONSTANT_PINS = {"SCE", "RESET_B", "SET_B", "SCD"}
MACRO_MW = 6.0


def fail(message):
    sys.exit("power shares: " + message)


def read_lef_directions(paths):
    """Output pins of each master, from the LEFs."""
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def read_def(path):
    components = {}
    nets = {}
    section = None
    net = None
    dbu = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), float(match.group(3)) / dbu, float(match.group(4)) / dbu)
            elif section == "nets":
                match = re.match(r"^\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1).replace("\\", "")
                    nets[net] = []
                    routed = False
                if net is None or "+ ROUTED" in line or "NEW " in line:
                    routed = True
                if not routed:
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        if re.fullmatch(r"[-\d*]+", inst):
                            continue
                        nets[net].append((inst.replace("\\", ""), pin.replace("\\", "")))
    if dbu is None or not components or not nets:
        fail("no units, components or nets in " + path)
    return components, nets


def main(argv):
    macro_mw = MACRO_MW
    if "--macro-mw" in argv:
        index = argv.index("--macro-mw")
        macro_mw = float(argv[index + 1])
        del argv[index:index + 2]
    if len(argv) < 5:
        fail("usage: INSTANCES.tsv FINAL.def CLOCK_CELLS.tsv LEF...")
    instances_path, def_path, clock_path = argv[1:4]
    outputs = read_lef_directions(argv[4:])
    components, nets = read_def(def_path)

    power = {}
    with open(instances_path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = (row["cell"], float(row["internal_w"]),
                                                        float(row["switching_w"]), float(row["leakage_w"]))
    missing = [name for name in power if name not in components]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the layout, such as {missing[0]}")

    clock_kind = {}
    with open(clock_path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            clock_kind[row["cell"].replace("\\", "")] = row["kind"]

    # CONNECTIVITY
    driver_of = {}
    loads_of = collections.defaultdict(list)
    out_net = {}
    in_nets = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if pin in CONSTANT_ROOTS or net not in driver_of:
                    driver_of.setdefault(net, ("PIN", pin))
                continue
            master = components.get(inst, ("?",))[0]
            if pin in outputs.get(master, ()):
                driver_of[net] = (inst, pin)
                out_net[inst] = net
            else:
                loads_of[net].append((inst, pin))
                in_nets[inst].append(net)

    def is_rebuffer(inst):
        return bool(REBUFFER.match(inst))

    def is_repair(inst):
        return is_rebuffer(inst) or bool(OTHER_REPAIR.match(inst))

    # SIDES
    # The lanes' and the banks' sides, from the named flops near each cell.
    cell = 100.0
    grid = collections.defaultdict(list)
    for name, (master, x, y) in components.items():
        unit = re.match(r"^g_(lane|bank)\[", name)
        if unit and "dfxtp" in master or unit and "dfrtp" in master or unit and "sdf" in master:
            grid[(int(x // cell), int(y // cell))].append((x, y, unit.group(1)))

    def side(inst):
        if inst == "PIN":
            return None
        match = re.match(r"^g_(lane|bank)\[", inst)
        if match:
            return match.group(1)
        _, x, y = components[inst]
        gx, gy = int(x // cell), int(y // cell)
        near = []
        for radius in range(0, 8):
            near = [p for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
                    for p in grid.get((gx + dx, gy + dy), ())]
            if len(near) >= 8:
                break
        near.sort(key=lambda p: (p[0] - x) ** 2 + (p[1] - y) ** 2)
        votes = collections.Counter(p[2] for p in near[:8])
        return votes.most_common(1)[0][0] if votes else None

    # BUFFER TREES
    tree_of = {}
    trees = []
    for inst in components:
        if not is_repair(inst) or inst in tree_of or inst not in out_net:
            continue
        # Walk up to the root driver.
        top = inst
        for _ in range(200):
            nets_in = in_nets.get(top, [])
            if not nets_in:
                break
            up = driver_of.get(nets_in[0])
            if up is None or up[0] == "PIN" or not is_repair(up[0]):
                break
            top = up[0]
        tree = {"cells": [], "loads": [], "root": None}
        nets_in = in_nets.get(top, [])
        tree["root"] = driver_of.get(nets_in[0]) if nets_in else None
        stack = [top]
        while stack:
            current = stack.pop()
            if current in tree_of:
                continue
            tree_of[current] = len(trees)
            tree["cells"].append(current)
            for load, pin in loads_of.get(out_net.get(current), []):
                if is_repair(load) and load in out_net:
                    stack.append(load)
                else:
                    tree["loads"].append((load, pin))
        trees.append(tree)

    def tree_class(tree):
        root = tree["root"]
        loads = tree["loads"]
        root_name = root[0] if root else None
        if root and (root[0] == "PIN" and root[1] in CONSTANT_ROOTS or "reset_sync" in root[0]):
            return "scan enable and resets"
        constant_loads = sum(1 for _, pin in loads if pin in CONSTANT_PINS)
        if loads and constant_loads * 2 >= len(loads):
            return "scan enable and resets"
        if any(components.get(load, ("",))[0].startswith("sky130_sram") for load, _ in loads):
            return "SRAM pins"
        if root_name and root_name != "PIN":
            _, rx, ry = components[root_name]
            root_side = side(root_name)
            for load, _ in loads:
                if load == "PIN":
                    continue
                _, lx, ly = components[load]
                if abs(lx - rx) + abs(ly - ry) >= CHANNEL_SPAN_UM and side(load) not in (None, root_side):
                    return "channel"
        if len(loads) >= FANOUT_LIMIT:
            return "control and enable"
        return "setup repair"

    classes = [tree_class(tree) for tree in trees]

    # SHARES
    shares = collections.OrderedDict()
    for name in ["SRAM macros", "flops", "clock upper", "clock leaf", "clock gates and subtrees",
                 "rebuffering: scan enable and resets", "rebuffering: SRAM pins", "rebuffering: channel",
                 "rebuffering: control and enable", "rebuffering: setup repair", "other repair",
                 "logic and rest"]:
        shares[name] = [0, 0.0, 0.0, 0.0]
    repair_classes = collections.Counter()
    for inst, (master, internal, switching, leakage) in power.items():
        kind = clock_kind.get(inst)
        if master.startswith("sky130_sram"):
            share = "SRAM macros"
            internal += macro_mw / 1000.0
        elif kind == "upper":
            share = "clock upper"
        elif kind == "leaf":
            share = "clock leaf"
        elif kind in ("gate", "gated"):
            share = "clock gates and subtrees"
        elif re.search(r"__(s?df|dlx|dlr)", master):
            share = "flops"
        elif is_rebuffer(inst):
            share = "rebuffering: " + classes[tree_of[inst]] if inst in tree_of else "rebuffering: setup repair"
        elif OTHER_REPAIR.match(inst):
            share = "other repair"
        else:
            share = "logic and rest"
        if inst in tree_of:
            origin = "rebuffering" if is_rebuffer(inst) else OTHER_REPAIR.match(inst).group(1)
            repair_classes[(origin, classes[tree_of[inst]])] += 1
        entry = shares[share]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage

    total = sum(e[1] + e[2] + e[3] for e in shares.values())
    print(f"{'share':38s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}")
    for name, (count, internal, switching, leakage) in shares.items():
        print(f"{name:38s} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:8.3f} "
              f"{(internal + switching + leakage) * 1e3:9.3f}")
    print(f"{'total':38s} {sum(e[0] for e in shares.values()):7d} {'':9s} {'':9s} {'':8s} {total * 1e3:9.3f}")
    print()
    print("repair cells by origin and net class:")
    for (origin, klass), count in sorted(repair_classes.items()):
        print(f"  {origin:12s} {klass:26s} {count:6d}")


if __name__ == "__main__":
    main(sys.argv)
