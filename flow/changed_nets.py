#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# changed_nets.py : nets and layers that a layout change drew on
# ------------------------------------------------------------------------------
"""usage: changed_nets.py START_DEF CHANGED_DEF REPORT

Appends to REPORT every net whose connections or routing differ between the
two DEF files, with the layers and vias of its new routing, and the count of
components added, removed or moved."""

import re
import sys


def sections(path):
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                text = line.strip()
                if text.startswith("- "):
                    fields = text.split()
                    components[fields[1]] = text
            elif section == "nets":
                text = line.strip()
                if text.startswith("- "):
                    current = text.split()[1]
                    nets[current] = [text]
                elif current is not None:
                    nets[current].append(text)
    return components, nets


def connections(lines):
    text = " ".join(lines)
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routing_layers(lines):
    layers = set()
    vias = set()
    for line in lines:
        words = line.split()
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                layers.add(words[index + 1])
        for word in re.findall(r"\)\s+([A-Za-z][A-Za-z0-9_]*)\s*$", line):
            if word != "RECT":
                vias.add(word)
    return sorted(layers), sorted(vias)


if len(sys.argv) != 4:
    sys.exit(__doc__)

start_components, start_nets = sections(sys.argv[1])
changed_components, changed_nets = sections(sys.argv[2])
if not start_nets or not changed_nets:
    sys.exit("changed_nets: no NETS section in " + (sys.argv[1] if not start_nets else sys.argv[2]))

added = sorted(set(changed_components) - set(start_components))
removed = sorted(set(start_components) - set(changed_components))
moved = sorted(name for name in set(start_components) & set(changed_components)
               if start_components[name] != changed_components[name])

rows = []
for name in sorted(set(start_nets) | set(changed_nets)):
    before = start_nets.get(name)
    after = changed_nets.get(name)
    if before == after:
        continue
    if before is None:
        state = "new"
    elif after is None:
        state = "removed"
    elif connections(before) != connections(after):
        state = "rewired"
    else:
        state = "rerouted"
    layers, vias = routing_layers(after or [])
    rows.append((name, state, " ".join(layers) or "-", " ".join(vias) or "-"))

with open(sys.argv[3], "a") as report:
    report.write("\nrouting compared with the start (%s)\n" % sys.argv[1])
    report.write("components added %d, removed %d, moved or changed %d\n"
                 % (len(added), len(removed), len(moved)))
    for name in added + removed + moved:
        report.write("  component %s\n" % name)
    report.write("nets changed %d (new %d, rewired %d, rerouted only %d)\n" % (
        len(rows), sum(row[1] == "new" for row in rows),
        sum(row[1] == "rewired" for row in rows), sum(row[1] == "rerouted" for row in rows)))
    report.write("%-52s %-9s %-40s %s\n" % ("net", "change", "layers", "vias"))
    for row in rows:
        report.write("%-52s %-9s %-40s %s\n" % row)

print("changed_nets: %d components added, %d removed, %d moved; %d nets changed"
      % (len(added), len(removed), len(moved), len(rows)))
