#!/usr/bin/env python3
"""Planted faults for the pin order check."""

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import faults  # noqa: E402


def swap_fields(lines, first, second, columns):
    """Exchange some columns between the lines of two ports"""
    rows = [line.split(",") for line in lines]
    index = {row[1]: number for number, row in enumerate(rows)}
    for name in (first, second):
        if name not in index:
            raise SystemExit(f"fault: port {name} not in the pin order file")
    a, b = index[first], index[second]
    for column in columns:
        rows[a][column], rows[b][column] = rows[b][column], rows[a][column]
    return [",".join(row) for row in rows]


def edit_field(lines, port, column, value):
    rows = [line.split(",") for line in lines]
    hits = [row for row in rows if row[1] == port]
    if len(hits) != 1:
        raise SystemExit(f"fault: port {port} not in the pin order file")
    hits[0][column] = value
    return [",".join(row) for row in rows]


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default="build/orfs/results/ihp-sg13g2/porthole_rx/base")
    parser.add_argument("--work", default="build/checks/faults/pin_order")
    args = parser.parse_args()
    os.chdir(faults.ROOT)
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    database = os.path.abspath(os.path.join(args.results, "6_final.odb"))

    # the file as the views write it
    good = os.path.join(work, "good.csv")
    print(f"fault: writing the pin order of {database}")
    environment = dict(os.environ, PRX_DB=database, PRX_PINS=good)
    with open(os.path.join(work, "pin_order.log"), "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                                 os.path.join(faults.ROOT, "flow", "pin_order.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0 or not os.path.isfile(good):
        raise SystemExit(f"fault: flow/pin_order.tcl failed, see {work}/pin_order.log")
    with open(good) as handle:
        lines = handle.read().splitlines()

    # planted files
    planted = {
        "swap": swap_fields(lines, "idle_req", "idle_ack", [1, 2]),
        "bits": swap_fields(lines, "adc_data[4]", "adc_data[3]", [1]),
        "side": edit_field(lines, "ring_dout", 3, "east"),
        "missing": [line for line in lines if ",scan_en," not in line],
        "unparsed": edit_field(lines, "clk_sys", 5, "1349.28um"),
    }
    for label, text in planted.items():
        write(os.path.join(work, f"{label}.csv"), text)
    with open(os.path.join(faults.ROOT, "doc", "interface.rst")) as handle:
        interface = handle.read()
    moved = interface.replace("\nPorts\n-----\n", "\nPins\n----\n")
    if moved == interface:
        raise SystemExit("fault: no Ports heading in doc/interface.rst")
    renamed = os.path.join(work, "interface_renamed.rst")
    with open(renamed, "w") as handle:
        handle.write(moved)

    runs = [
        ("good", False, "PIN ORDER PASS", good, None),
        ("swap", True, "the Ports table puts idle_req there", os.path.join(work, "swap.csv"), None),
        ("bits", True, "the Ports table puts adc_data[4] there", os.path.join(work, "bits.csv"), None),
        ("side", True, "ring_dout is on the east side", os.path.join(work, "side.csv"), None),
        ("missing", True, "scan_en is missing", os.path.join(work, "missing.csv"), None),
        ("unparsed", True, "unparsed line", os.path.join(work, "unparsed.csv"), None),
        ("nofile", True, "does not exist", os.path.join(work, "nofile.csv"), None),
        ("table", True, "no Ports section", good, renamed),
    ]
    results = []
    for label, failing, message, pins, document in runs:
        command = [sys.executable, os.path.join(faults.SCRIPTS, "check_pin_order.py"), "--pins", pins]
        if document:
            command += ["--interface", document]
        results.append((label, faults.expect(label, command, failing, message,
                                             os.path.join(work, f"{label}.log"))))
    faults.finish(results)


if __name__ == "__main__":
    main()
