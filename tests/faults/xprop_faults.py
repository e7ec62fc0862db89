#!/usr/bin/env python3
"""Planted faults for the four-state reset check, made from the synthesized netlist."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import faults  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default="build/orfs/results/ihp-sg13g2/porthole_rx/base")
    parser.add_argument("--work", default="build/checks/faults/xprop")
    args = parser.parse_args()
    os.chdir(faults.ROOT)
    os.makedirs(args.work, exist_ok=True)

    source = os.path.join(args.results, "1_2_yosys.v")
    with open(source) as handle:
        good = handle.read()
    planted = {}

    # idle_ack's flop loses its data input, which floats
    text = faults.add_wire(good, "fault_open")
    planted["open"] = faults.reconnect(text, "u_clock_reset.idle_ack$_DFF_PN0_", "D", "fault_open")

    # evt_tvalid's flop keeps no reset, so it holds X while evt_tready is low
    index = good.index(".Q(evt_tvalid)")
    start = good.rindex("\n  sg13g2_", 0, index) + 1
    flop = good[start:index].split()[1].lstrip("\\")
    planted["reset"] = faults.reconnect(good, flop, "RESET_B", "1'b1")

    # the netlist cut off half way, so Icarus cannot read it
    planted["tool"] = good[: len(good) // 2]

    runs = [
        ("open", True, "idle_ack is x"),
        ("reset", True, "evt_tvalid is x"),
        ("tool", True, "iverilog failed"),
        ("missing", True, "does not exist"),
    ]
    results = []
    for label, failing, message in runs:
        netlist = os.path.join(args.work, f"{label}.v")
        if label in planted:
            with open(netlist, "w") as handle:
                handle.write(planted[label])
        elif os.path.exists(netlist):
            os.remove(netlist)
        command = [sys.executable, os.path.join(faults.SCRIPTS, "check_xprop.py"), "--only", "netlist",
                   "--netlist", netlist, "--work", os.path.join(args.work, label)]
        results.append((label, faults.expect(label, command, failing, message,
                                             os.path.join(args.work, f"{label}.log"))))
    faults.finish(results)


if __name__ == "__main__":
    main()
