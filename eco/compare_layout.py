#!/usr/bin/env python3
"""Macro placement and supply wiring of two DEF files"""

import collections
import sys


def read_def(path):
    masters = set()
    macros = {}
    supplies = collections.defaultdict(collections.Counter)
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                read_component(statement, macros)
            else:
                read_special_net(statement, supplies)
            statement = []
    return macros, supplies


# a component's place, orientation and status, for the SRAMs alone
def read_component(words, macros):
    name, master = words[1], words[2]
    if not master.startswith("RM_IHPSG13_"):
        return
    status = None
    for at, word in enumerate(words):
        if word in ("FIXED", "PLACED", "FIRM", "COVER", "UNPLACED"):
            status = word
            if word != "UNPLACED":
                place = (words[at + 2], words[at + 3], words[at + 5])
    macros[name] = (master, status) + place


# each wire or via of a special net, counted as written
def read_special_net(words, supplies):
    name = words[1]
    text = " ".join(words)
    for keyword in ("+ ROUTED", "+ FIXED", "+ COVER", "+ SHIELD"):
        text = text.replace(keyword, "+ NEW")
    shapes = text.split(" NEW ")[1:]
    for shape in shapes:
        shape = shape.split(" + USE")[0].rstrip(" ;+")
        supplies[name][shape] += 1


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_layout.py START.def FINAL.def")
    start_path, final_path = sys.argv[1:]
    print(f"compare: reading {start_path}")
    start_macros, start_supplies = read_def(start_path)
    print(f"compare: reading {final_path}")
    final_macros, final_supplies = read_def(final_path)
    faults = 0

    # compare the SRAMs
    print(f"compare: {len(start_macros)} SRAMs in the start, {len(final_macros)} in the final layout")
    if not start_macros:
        print("compare: FAIL the start layout has no SRAM")
        faults += 1
    for name in sorted(set(start_macros) | set(final_macros)):
        before = start_macros.get(name)
        after = final_macros.get(name)
        if before != after:
            print(f"compare: FAIL {name}: {before} in the start, {after} in the final layout")
            faults += 1
    print("compare: SRAM master, status, place and orientation checked")

    # compare the supply wiring
    for net in sorted(set(start_supplies) | set(final_supplies)):
        before = start_supplies.get(net, collections.Counter())
        after = final_supplies.get(net, collections.Counter())
        lost = before - after
        gained = after - before
        print(f"compare: {net} has {sum(before.values())} wires and vias in the start, {sum(after.values())} in the final layout")
        for shape, count in list(lost.items())[:5]:
            print(f"compare: FAIL {net} lost {count} x {shape}")
        for shape, count in list(gained.items())[:5]:
            print(f"compare: FAIL {net} gained {count} x {shape}")
        if lost or gained:
            faults += 1
    if not start_supplies:
        print("compare: FAIL the start layout has no supply wiring")
        faults += 1

    if faults:
        print(f"compare: FAIL, {faults} differences")
        sys.exit(1)
    print("compare: PASS, SRAMs and supply wiring are unchanged")


if __name__ == "__main__":
    main()
