#!/usr/bin/env python3
"""Signal wire by module from a finished DEF.

Synthesis flattens the partition, so only registers and memories keep their module in their names.
Every other cell takes the module that most of its neighbours through signal nets have, in rounds,
starting from the named ones. Each net's routed length (or its half-perimeter where it has no
wires) then counts against its driver's module.

    python3 flow/scripts/wire_by_module.py build/adu_queue/6_final.def 1
"""
import collections
import re
import sys

path = sys.argv[1]
depth = int(sys.argv[2]) if len(sys.argv) > 2 else 1

units = 1000
places = {}
masters = {}
nets = []
section = None
current = None
with open(path) as handle:
    for line in handle:
        line = line.strip()
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("NETS ") or line.startswith("SPECIALNETS "):
            section = "nets" if line.startswith("NETS ") else "special"
        elif line.startswith("END "):
            section = None
        elif section == "components" and line.startswith("- "):
            match = re.match(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                masters[name] = match.group(2)
                places[name] = (int(match.group(3)), int(match.group(4)))
        elif section == "nets":
            if line.startswith("- "):
                current = {"name": line.split()[1], "pins": [], "length": 0, "use": "SIGNAL"}
                nets.append(current)
            if current is None:
                continue
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line.split("+ ROUTED")[0] if "ROUTED" in line else line):
                if instance != "*" and not instance.lstrip("-").isdigit():
                    current["pins"].append((instance.replace("\\", ""), pin))
            match = re.search(r"\+ USE (\w+)", line)
            if match:
                current["use"] = match.group(1)
            # routed segments: consecutive points of a wire, '*' repeating the last coordinate
            if "ROUTED" in line or line.startswith("NEW"):
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line)
                last = None
                for x, y in points:
                    if last is not None:
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        current["length"] += abs(x - last[0]) + abs(y - last[1])
                    else:
                        x, y = int(x), int(y)
                    last = (x, y)
            if line.endswith(";"):
                current = None


def module_of(name):
    parts = name.split(".")
    return ".".join(parts[:depth]) if len(parts) > depth else None


outputs = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
labels = {}
for name, master in masters.items():
    module = module_of(name)
    if module:
        labels[name] = module
    elif master.startswith(("SDF", "DFF", "fake")):
        labels[name] = "(partition's own registers)"

neighbours = collections.defaultdict(list)
signal_nets = [net for net in nets if net["use"] == "SIGNAL" and len(net["pins"]) > 1]
for net in signal_nets:
    cells = [instance for instance, pin in net["pins"] if instance != "PIN"]
    if len(cells) > 40:
        continue
    for cell in cells:
        neighbours[cell].extend(other for other in cells if other != cell)

for round_index in range(30):
    changed = 0
    for name in masters:
        if name in labels:
            continue
        votes = collections.Counter(labels[other] for other in neighbours[name] if other in labels)
        if votes:
            labels[name] = votes.most_common(1)[0][0]
            changed += 1
    if not changed:
        break

totals = collections.Counter()
counts = collections.Counter()
flows = collections.Counter()
for net in signal_nets:
    driver = next((instance for instance, pin in net["pins"] if pin in outputs and instance in masters), None)
    module = labels.get(driver, "(ports and unlabelled)") if driver else "(ports and unlabelled)"
    length = net["length"]
    if not length:
        xs = [places[instance][0] for instance, pin in net["pins"] if instance in places]
        ys = [places[instance][1] for instance, pin in net["pins"] if instance in places]
        length = (max(xs) - min(xs) + max(ys) - min(ys)) if len(xs) > 1 else 0
    totals[module] += length / units
    counts[module] += 1
    loads = {labels.get(instance, "(ports and unlabelled)") for instance, pin in net["pins"] if instance != driver}
    for load in loads:
        if load != module:
            flows[(module, load)] += length / units / len(loads)

total = sum(totals.values())
print(f"{path}: {total:.0f} um of signal wire on {len(signal_nets)} nets")
print(f"{'module':40s} {'wire (um)':>12s} {'share':>7s} {'nets':>8s}")
for module, length in totals.most_common():
    print(f"{module:40s} {length:12.0f} {100 * length / total:6.1f}% {counts[module]:8d}")

print()
print("wire between modules, driver to loads, the twenty largest")
for (source, target), length in flows.most_common(20):
    print(f"{source:32s} -> {target:32s} {length:10.0f} um")
