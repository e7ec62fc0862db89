#!/usr/bin/env python3
"""List the nets of a SPEF whose resistor network leaves a pin apart from the driver.

The flow's post-route ECO (flow/eco.tcl) routes these nets again. A net
without a *RES section, or with one pin, is not judged. Prints one line for
each pin cut off from its driver: the net's name and the instance of that
pin (nothing for a port), then a summary line 'opens: N of M nets with
resistors'. A line that can't be read stops the script with an error.
"""
import argparse
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("--out", help="file for the net names (default: standard output)")
    args = parser.parse_args()

    names = {}
    opens = []
    judged = 0
    section = None
    net = None
    pins = []
    drivers = []
    parent = {}
    count = [0]

    def close_net():
        nonlocal judged
        if net is None or section is None:
            return
        if not parent or len(pins) < 2:
            return
        judged += 1
        if not drivers:
            return
        root = find(parent, drivers[0])
        cut = [pin for pin in pins if find(parent, pin) != root]
        if cut:
            count[0] += 1
        for pin in cut:
            instance = pin.split(":")[0] if ":" in pin else None
            load = names.get(instance, instance) if instance else ""
            opens.append(f"{names.get(net, net)} {load}".rstrip())

    with open(args.spef) as handle:
        in_names = False
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                in_names = True
                continue
            if in_names and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
                continue
            in_names = False
            if words[0] == "*D_NET":
                close_net()
                if len(words) < 3:
                    sys.exit(f"{args.spef}:{number}: *D_NET without a name and capacitance")
                net, section, pins, drivers, parent = words[1], "conn", [], [], {}
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0][1:].lower()
            elif words[0] == "*END":
                close_net()
                net, section = None, None
            elif net is not None and section == "conn" and words[0] in ("*I", "*P"):
                if len(words) < 3:
                    sys.exit(f"{args.spef}:{number}: connection without a direction")
                pins.append(words[1])
                if (words[0] == "*I" and words[2] == "O") or (words[0] == "*P" and words[2] == "I"):
                    drivers.append(words[1])
            elif net is not None and section == "res":
                if len(words) != 4:
                    sys.exit(f"{args.spef}:{number}: resistor line with {len(words)} fields, 4 expected")
                a, b = find(parent, words[1]), find(parent, words[2])
                parent[a] = b
    out = open(args.out, "w") if args.out else sys.stdout
    for name in opens:
        print(name, file=out)
    if args.out:
        out.close()
    print(f"opens: {count[0]} of {judged} nets with resistors", file=sys.stderr if not args.out else sys.stdout)


if __name__ == "__main__":
    main()
