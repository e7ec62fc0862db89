#!/usr/bin/env python3
"""Check the pin order file of the views against the interface's Ports table."""

import argparse
import csv
import os
import re
import sys

HEADER = ["order", "port", "direction", "side", "layer", "x_um", "y_um"]
TABLE_HEADER = ["Port", "Dir", "Width"]


def fail(message):
    print(f"FAIL {message}")
    print("PIN ORDER FAIL")
    sys.exit(1)


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} does not exist")
    with open(path) as handle:
        return handle.read().splitlines()


def interface_ports(path):
    """Ports of the interface's Ports table in its order, with direction and width"""
    lines = read_text(path, "interface document")
    start = None
    for number in range(len(lines) - 1):
        if lines[number].strip() == "Ports" and re.fullmatch(r"-{5,}", lines[number + 1].strip()):
            start = number + 2
            break
    if start is None:
        fail(f"no Ports section in {path}")

    # rows of the first list-table in the section
    rows = []
    inside = False
    for number in range(start, len(lines)):
        line = lines[number]
        if line.startswith(".. list-table::"):
            inside = True
            continue
        if not inside:
            if number + 1 < len(lines) and re.fullmatch(r"[-=~]{3,}", lines[number + 1].strip()):
                break
            continue
        if line and not line.startswith(" "):
            break
        row = re.match(r"\s+\* - (.*)$", line)
        cell = re.match(r"\s+-(?: (.*))?$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append((cell.group(1) or "").strip())
        elif line.strip() and rows:
            rows[-1][-1] += " " + line.strip()
    if not rows:
        fail(f"no list-table in the Ports section of {path}")
    if rows[0][:3] != TABLE_HEADER:
        fail(f"the Ports table of {path} starts with {rows[0][:3]}, not {TABLE_HEADER}")

    ports = []
    for row in rows[1:]:
        name = re.fullmatch(r"``(\w+)``|(\w+)", row[0])
        if len(row) < 3 or not name or row[1] not in ("in", "out") or not row[2].isdigit():
            fail(f"unparsed row of the Ports table: {' | '.join(row)}")
        ports.append((name.group(1) or name.group(2), row[1], int(row[2])))
    return ports


def pin_rows(path):
    lines = read_text(path, "pin order file")
    if not lines:
        fail(f"{path} is empty")
    if lines[0].split(",") != HEADER:
        fail(f"{path}: header '{lines[0]}', not '{','.join(HEADER)}'")
    pins = []
    for number, fields in enumerate(csv.reader(lines[1:]), start=2):
        try:
            order, port, direction, side, layer, x, y = fields
            pins.append({"line": number, "order": int(order), "port": port, "direction": direction,
                         "side": side, "layer": layer, "x": float(x), "y": float(y)})
        except ValueError:
            fail(f"{path} line {number}: unparsed line '{','.join(fields)}'")
    if not pins:
        fail(f"{path} lists no port")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True, help="pin order file written by flow/pin_order.tcl")
    parser.add_argument("--interface", default="doc/interface.rst")
    args = parser.parse_args()

    ports = interface_ports(args.interface)
    pins = pin_rows(args.pins)
    print(f"pin order: {len(pins)} pins in {args.pins}, {len(ports)} ports in the Ports table of {args.interface}")

    # expected bits, a bus from its top bit
    expected = []
    for name, direction, width in ports:
        bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
        expected += [(bit, name, "input" if direction == "in" else "output") for bit in bits]
    errors = []

    # presence
    wanted = {bit: (name, direction) for bit, name, direction in expected}
    seen = {}
    for pin in pins:
        if pin["port"] in seen:
            errors.append(f"port {pin['port']} listed twice (lines {seen[pin['port']]['line']} and {pin['line']})")
        seen[pin["port"]] = pin
    for bit in wanted:
        if bit not in seen:
            errors.append(f"port {bit} is missing from the pin order file")
    for bit, pin in seen.items():
        if bit not in wanted:
            errors.append(f"port {bit} is not in the Ports table")
        elif pin["direction"] != wanted[bit][1]:
            errors.append(f"port {bit} is an {pin['direction']}, the Ports table gives {wanted[bit][1]}")

    # edge
    for pin in pins:
        if pin["side"] != "north":
            errors.append(f"port {pin['port']} is on the {pin['side']} side, not on the north edge")
    edges = sorted({pin["y"] for pin in pins if pin["side"] == "north"})
    if len(edges) > 1:
        errors.append(f"north edge pins at {len(edges)} different heights ({edges[0]} to {edges[-1]} um)")

    # order west to east
    by_x = sorted(pins, key=lambda pin: pin["x"])
    for rank, pin in enumerate(by_x, start=1):
        if pin["order"] != rank:
            errors.append(f"port {pin['port']} is number {rank} from the west at x {pin['x']:.3f} um, "
                          f"but its order field says {pin['order']}")
    for west, east in zip(by_x, by_x[1:]):
        if east["x"] <= west["x"]:
            errors.append(f"ports {west['port']} and {east['port']} share x {east['x']:.3f} um")
    present = [pin["port"] for pin in by_x if pin["port"] in wanted]
    wanted_order = [bit for bit, _, _ in expected if bit in seen]
    for position, (found, should) in enumerate(zip(present, wanted_order), start=1):
        if found != should:
            errors.append(f"order: position {position} from the west holds {found} "
                          f"(x {seen[found]['x']:.3f} um), the Ports table puts {should} there "
                          f"(x {seen[should]['x']:.3f} um)")
            break

    for error in errors:
        print(f"FAIL {error}")
    if errors:
        print("PIN ORDER FAIL")
        sys.exit(1)
    layers = sorted({pin["layer"] for pin in pins})
    print(f"PASS every port on the north edge in the order of the Ports table, buses from their top bit, "
          f"x {by_x[0]['x']:.3f} to {by_x[-1]['x']:.3f} um, layers {' '.join(layers)}")
    print("PIN ORDER PASS")


if __name__ == "__main__":
    main()
