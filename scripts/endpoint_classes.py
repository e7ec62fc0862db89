#!/usr/bin/env python3
"""Sort an endpoint slack table (scripts/endpoint_slack.tcl) into path classes.

Each failing endpoint's worst path falls in the first class that matches:
  sram_read    the path starts at an SRAM's clock pin (A_CLK to A_DOUT)
  sram_input   the path ends at an SRAM pin
  peak_record  it ends in u_correlator.peak_record (the lane record select)
  reset        a recovery or removal check
  crossing     start and end clocks differ (a bounded crossing)
  port         it starts or ends at a port
  logic:UNIT   every other register-to-register path, by the endpoint's unit
Prints, for each class, the count of failing endpoints, WNS and TNS, and the
worst path's start and end; with --paths, also each class's worst path, pin
by pin with its arrival. A row that can't be read stops the script.
"""
import argparse
import collections
import sys


def unit(name):
    parts = name.split("/")[0].split(".")
    keep = []
    for part in parts[:-1]:
        keep.append(part.split("[")[0] if part.startswith("g_") else part)
        if len(keep) == 2:
            break
    return ".".join(keep) or "top"


def classify(row):
    check, start, end, sclk, eclk, points = row[1], row[2], row[3], row[4], row[5], row[7]
    first_cell = points.split(" ")[0].split("|")[1] if points else "-"
    cells = [p.split("|")[1] for p in points.split(" ")] if points else []
    if first_cell.startswith("RM_IHPSG13") or any(c.startswith("RM_IHPSG13") for c in cells[:2]):
        return "sram_read"
    if cells and cells[-1].startswith("RM_IHPSG13"):
        return "sram_input"
    if end.startswith("u_correlator.peak_record"):
        return "peak_record"
    if check in ("recovery", "removal"):
        return "reset"
    if sclk != eclk and sclk != "-" and eclk != "-":
        return "crossing"
    if "/" not in start or "/" not in end:
        return "port"
    return "logic:" + unit(end)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--paths", action="store_true", help="print each class's worst path")
    args = parser.parse_args()
    classes = collections.OrderedDict()
    rows = 0
    with open(args.table) as handle:
        for number, line in enumerate(handle, 1):
            row = line.rstrip("\n").split("\t")
            if len(row) != 8:
                sys.exit(f"{args.table}:{number}: {len(row)} fields, 8 expected")
            try:
                slack = float(row[0])
            except ValueError:
                sys.exit(f"{args.table}:{number}: slack '{row[0]}' is not a number")
            name = classify(row)
            entry = classes.setdefault(name, {"count": 0, "tns": 0.0, "wns": 0.0, "worst": None})
            entry["count"] += 1
            entry["tns"] += slack
            if entry["worst"] is None or slack < entry["wns"]:
                entry["wns"] = slack
                entry["worst"] = (row[2], row[3])
                entry["row"] = row
            rows += 1
    print(f"{'class':34s} {'ends':>5s} {'WNS ns':>8s} {'TNS ns':>8s}  worst path")
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["wns"]):
        start, end = entry["worst"]
        print(f"{name:34s} {entry['count']:5d} {entry['wns']:8.3f} {entry['tns']:8.3f}  {start} -> {end}")
    total = sum(e["tns"] for e in classes.values())
    worst = min((e["wns"] for e in classes.values()), default=0.0)
    print(f"{'all':34s} {rows:5d} {worst:8.3f} {total:8.3f}")
    if not args.paths:
        return
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["wns"]):
        row = entry["row"]
        print(f"\n{name}: slack {float(row[0]):.3f} ns ({row[1]}), {row[2]} ({row[4]}) to {row[3]} ({row[5]})")
        for point in row[7].split(" "):
            pin, cell, arrival = point.split("|")
            print(f"  {float(arrival):8.3f}  {pin} ({cell})")


if __name__ == "__main__":
    main()
