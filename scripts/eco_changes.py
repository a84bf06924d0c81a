#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
import tomllib


def read(path):
    text = open(path).read()
    components = {}
    section = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S).group(1)
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)(.*?);', section, re.S):
        place = re.search(r'\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)', match.group(3))
        components[plain(match.group(1))] = (match.group(2), place.groups() if place else None)
    nets = {}
    pins = {}
    section = re.search(r'\nNETS \d+ ;(.*?)\nEND NETS', text, re.S).group(1)
    for match in re.finditer(r'\n\s*-\s+(\S+)(.*?;)(?=\s*\n\s*-|\s*$)', section, re.S):
        net = plain(match.group(1))
        routing = match.group(2)
        start = routing.find("+")
        nets[net] = re.sub(r'\s+', ' ', routing[routing.find("+ ROUTED"):]) if "+ ROUTED" in routing else ""
        for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', routing[:start] if start >= 0 else routing):
            if inst != "PIN":
                pins.setdefault(plain(inst), {})[pin] = net
    return components, nets, pins


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--config", help="sign-off configuration whose [frozen] except must name exactly these")
    arguments = parser.parse_args()

    before_cells, before_nets, before_pins = read(arguments.before)
    after_cells, after_nets, after_pins = read(arguments.after)
    is_fill = lambda master: master.startswith("sg13g2_fill_")

    changes = {"added": [], "removed": [], "resized": [], "moved": [], "reconnected": [], "rerouted": [], "deleted": []}
    for name, (master, place) in after_cells.items():
        if is_fill(master):
            continue
        if name not in before_cells:
            changes["added"].append(name)
        elif before_cells[name][0] != master:
            changes["resized"].append(name)
        elif before_cells[name][1] != place:
            changes["moved"].append(name)
        elif before_pins.get(name) != after_pins.get(name):
            changes["reconnected"].append(name)
    for name, (master, place) in before_cells.items():
        if not is_fill(master) and name not in after_cells:
            changes["removed"].append(name)
    for name, routing in after_nets.items():
        if before_nets.get(name) != routing:
            changes["rerouted"].append(name)
    for name in before_nets:
        if name not in after_nets:
            changes["deleted"].append(name)

    with open(arguments.out, "w") as out:
        for kind, names in changes.items():
            for name in sorted(names):
                out.write("%s %s\n" % (kind, name))
    print("eco changes: %s" % ", ".join("%d cells %s" % (len(changes[kind]), kind)
                                        for kind in ("added", "removed", "resized", "moved"))
          + ", %d cells reconnected, %d nets with new wires, %d nets deleted"
          % (len(changes["reconnected"]), len(changes["rerouted"]), len(changes["deleted"])))

    if arguments.config:
        patterns = tomllib.load(open(arguments.config, "rb"))["frozen"].get("except", [])
        touched = set(name for names in changes.values() for name in names)
        match = lambda name, pattern: fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))
        unused = [pattern for pattern in patterns if not any(match(name, pattern) for name in touched)]
        missing = sorted(name for name in touched if not any(match(name, pattern) for pattern in patterns))
        for pattern in unused:
            print("eco changes: except entry %s names nothing that the ECO changed" % pattern)
        for name in missing[:20]:
            print("eco changes: %s changed but is not excepted" % name)
        if unused or missing:
            sys.exit("eco changes: the except list of %s differs from the changes (%d unused, %d missing)"
                     % (arguments.config, len(unused), len(missing)))
        print("eco changes: the except list of %s names exactly the changes" % arguments.config)


if __name__ == "__main__":
    main()
