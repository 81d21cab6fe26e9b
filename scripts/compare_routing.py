#!/usr/bin/env python3
# Routing changes between two DEF files

import argparse
import re
import sys

STATEMENT_END = re.compile(r";\s*$")


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if STATEMENT_END.search(line):
            yield " ".join(text)
            text = []


def read_def(path):
    sections = {"COMPONENTS": {}, "NETS": {}, "SPECIALNETS": {}}
    current = None
    body = []
    with open(path) as handle:
        for line in handle:
            word = line.split(" ", 1)[0].strip()
            if current is None and word in sections:
                current = word
                body = []
                continue
            if current is not None and line.startswith("END " + current):
                for statement in statements(body):
                    if statement.startswith("- "):
                        name = statement.split()[1]
                        sections[current][name] = statement
                current = None
                continue
            if current is not None:
                body.append(line)
    return sections


def placement(statement):
    # Master, status, location and orientation of a component
    words = statement.split()
    master = words[2]
    place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    return master, place.groups() if place else None


def wiring(statement):
    # Wire and via elements of a net, without its connections and attributes
    found = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?: \+ [A-Z]+ | ;$)", statement)
    if not found:
        return frozenset()
    elements = re.split(r"\s+(?:NEW|\+ ROUTED|\+ FIXED|\+ COVER)\s+", found.group(2).strip())
    return frozenset(" ".join(element.split()) for element in elements if element)


def is_clock(statement):
    return "+ USE CLOCK" in statement


def main():
    parser = argparse.ArgumentParser(description="Count the cells and nets whose layout differs between two DEF files.")
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("--list", type=int, default=20, help="names to print of each kind")
    parser.add_argument("--nets-file", help="file that gets the names of the rerouted nets, one a line")
    args = parser.parse_args()

    print(f"compare_routing: reading {args.start}")
    start = read_def(args.start)
    print(f"compare_routing: reading {args.final}")
    final = read_def(args.final)

    # Compare the cells
    added = sorted(set(final["COMPONENTS"]) - set(start["COMPONENTS"]))
    removed = sorted(set(start["COMPONENTS"]) - set(final["COMPONENTS"]))
    resized, moved = [], []
    for name in sorted(set(start["COMPONENTS"]) & set(final["COMPONENTS"])):
        master_start, place_start = placement(start["COMPONENTS"][name])
        master_final, place_final = placement(final["COMPONENTS"][name])
        if master_start != master_final:
            resized.append(name)
        if place_start != place_final:
            moved.append(name)

    # Compare the signal wiring
    rerouted, clocks = [], []
    for name in sorted(set(start["NETS"]) & set(final["NETS"])):
        if wiring(start["NETS"][name]) != wiring(final["NETS"][name]):
            rerouted.append(name)
            if is_clock(start["NETS"][name]):
                clocks.append(name)
    nets_added = sorted(set(final["NETS"]) - set(start["NETS"]))
    nets_removed = sorted(set(start["NETS"]) - set(final["NETS"]))

    # Compare the supply wiring
    special = [name for name in sorted(set(start["SPECIALNETS"]) | set(final["SPECIALNETS"]))
               if start["SPECIALNETS"].get(name) != final["SPECIALNETS"].get(name)]

    rows = [
        ("cells added", added), ("cells removed", removed), ("cells resized", resized), ("cells moved", moved),
        ("nets added", nets_added), ("nets removed", nets_removed), ("nets rerouted", rerouted),
        ("clock nets rerouted", clocks), ("special nets changed", special),
    ]
    print(f"{'item':<22} {'count':>7}")
    for label, names in rows:
        print(f"{label:<22} {len(names):>7}")
    for label, names in rows:
        if names and args.list:
            shown = " ".join(names[:args.list])
            more = f" (and {len(names) - args.list} more)" if len(names) > args.list else ""
            print(f"{label}: {shown}{more}")

    if args.nets_file:
        with open(args.nets_file, "w") as handle:
            handle.writelines(name + "\n" for name in rerouted)

    held = not (added or removed or resized or moved or clocks or special)
    print("compare_routing: base layers and clock wiring held" if held else "compare_routing: FAIL: base layers or clock wiring changed")
    return 0 if held else 1


if __name__ == "__main__":
    sys.exit(main())
