#!/usr/bin/env python3
"""Planted faults for the scan shift check, made from the stitched netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import faults  # noqa: E402

sys.path.insert(0, faults.SCRIPTS)
import check_scan  # noqa: E402
import scan_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default="build/orfs/results/ihp-sg13g2/porthole_rx/base")
    parser.add_argument("--reports", default="build/orfs/reports/ihp-sg13g2/porthole_rx/base")
    parser.add_argument("--work", default="build/checks/faults/scan")
    args = parser.parse_args()
    os.chdir(faults.ROOT)
    os.makedirs(args.work, exist_ok=True)

    # good netlist and its chains
    args.netlist = None
    source = check_scan.find_netlist(args)
    with open(source) as handle:
        good = handle.read()
    chains, errors = scan_netlist.trace_chains(scan_netlist.read_netlist(source))
    if errors:
        raise SystemExit(f"fault: the stitched netlist already fails: {errors[0]}")
    report = os.path.join(args.reports, "scan_chains.txt")
    planted = {}

    # chain 3 cut in the middle
    flops = chains[3]["flops"]
    planted["cut"] = faults.reconnect(good, flops[len(flops) // 2], "SCD", "1'b0")

    # one flop of chain 5 bypassed, so the chain is one short of the report
    flops = chains[5]["flops"]
    middle = len(flops) // 2
    text = faults.reconnect(good, flops[middle + 1], "SCD", faults.connection(good, flops[middle], "SCD"))
    planted["short"] = faults.reconnect(text, flops[middle], "SCD", "1'b0")

    # no scan_out port
    planted["port"] = re.sub(r"\bscan_out\b", "scan_result", good)

    # one flop of chain 6 never enabled for shift; the chain is whole, so
    # only the simulation can see it
    flops = chains[6]["flops"]
    planted["enable"] = faults.reconnect(good, flops[len(flops) // 2], "SCE", "1'b0")

    # a cell that no model knows, so the simulator cannot build
    flop = chains[7]["flops"][0]
    start, end = faults.instance_span(good, flop)
    planted["tool"] = good[:start] + good[start:end].replace("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_9", 1) + good[end:]

    # control: half of all clock pins behind four more cells, as a clock
    # tree would put them; the chains must still shift exactly
    count = [0]
    extra = []

    def deepen(match):
        count[0] += 1
        if count[0] % 2:
            return match.group(0)
        tap = f"tree_{count[0]}"
        extra.append(f"  wire {tap}_a, {tap}_b, {tap}_c, {tap}_d;\n"
                     f"  sg13g2_buf_1 {tap}_0 (.A({match.group(1)}), .X({tap}_a));\n"
                     f"  sg13g2_buf_1 {tap}_1 (.A({tap}_a), .X({tap}_b));\n"
                     f"  sg13g2_inv_1 {tap}_2 (.A({tap}_b), .Y({tap}_c));\n"
                     f"  sg13g2_inv_1 {tap}_3 (.A({tap}_c), .Y({tap}_d));\n")
        return f".CLK({tap}_d)"

    text = re.sub(r"\.CLK\((\\\S+ |[\w\[\]]+)\)", deepen, good)
    index = text.rindex("endmodule")
    planted["tree"] = text[:index] + "".join(extra) + text[index:]

    runs = [
        ("cut", True, "chain 3: broken after"),
        ("short", True, f"chain 5: {len(chains[5]['flops']) - 1} flops in the netlist"),
        ("port", True, "port scan_out is missing"),
        ("enable", True, "chain 6:"),
        ("tool", True, "Verilator build failed"),
        ("tree", False, "SCAN PASS"),
    ]
    results = []
    for label, failing, message in runs:
        netlist = os.path.join(args.work, f"{label}.v")
        with open(netlist, "w") as handle:
            handle.write(planted[label])
        command = [sys.executable, os.path.join(faults.SCRIPTS, "check_scan.py"), "--netlist", netlist,
                   "--report", report, "--work", os.path.join(args.work, label)]
        results.append((label, faults.expect(label, command, failing, message,
                                             os.path.join(args.work, f"{label}.log"))))
    faults.finish(results)


if __name__ == "__main__":
    main()
