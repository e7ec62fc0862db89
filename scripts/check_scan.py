#!/usr/bin/env python3
"""Scan shift check of the stitched porthole_rx netlist."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = [os.path.join(PDK, "sg13g2_sram", "verilog", f"RM_IHPSG13_1P_{size}_c2_bm_bist.v")
               for size in ("256x16", "256x48", "64x64", "256x64")]
SRAM_MODELS.append(os.path.join(PDK, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
LIBERTY = os.path.join(PDK, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")

# Stages whose database holds the stitched chains, latest first
STAGES = ["6_final", "5_route", "5_3_fillcell", "5_2_route", "5_1_grt", "4_cts", "3_place"]

# Bits compared beyond the chain length, so that a wrong length cannot
# match by chance
PATTERN_MARGIN = 256
MAX_CYCLES = 16384


class CheckError(Exception):
    pass


def run(command, log, what):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise CheckError(f"{what} failed (exit {result.returncode}), see {log}:\n    " + "\n    ".join(tail))


def find_netlist(args):
    if args.netlist:
        if not os.path.isfile(args.netlist):
            raise CheckError(f"netlist {args.netlist} does not exist")
        return args.netlist
    # The newest of the flow's results, since a rerun leaves later stages
    # of the previous run in place
    candidates = [os.path.join(args.results, "6_final.v")]
    candidates += [os.path.join(args.results, f"{stage}.odb") for stage in STAGES]
    candidates = [path for path in candidates if os.path.isfile(path)]
    if not candidates:
        raise CheckError(f"no stitched netlist: neither 6_final.v nor a database of "
                         f"{', '.join(STAGES)} in {args.results}")
    newest = max(candidates, key=os.path.getmtime)
    if newest.endswith(".v"):
        return newest
    database = newest
    stage = os.path.basename(database)[:-4]
    netlist = os.path.join(args.work, f"{stage}.v")
    script = os.path.join(args.work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_verilog {netlist}\nexit\n")
    print(f"scan: writing the netlist of {database}")
    run(["openroad", "-no_init", "-no_splash", "-exit", script],
        os.path.join(args.work, "write_netlist.log"), "openroad write_verilog")
    return netlist


def read_report(path):
    """Chain lengths and ends from the flow's scan_chains.txt"""
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\d+)\s+(\S+)\s+(\d+)\s+(.*),\s*(.*)$", line)
            if match:
                head = match.group(4).strip().replace("\\", "")
                tail = match.group(5).strip().replace("\\", "")
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)), head, tail)
    return chains


# Instance names that equal a net name stop Verilator, so the simulation
# copy prefixes every instance name.
def simulation_copy(netlist, target):
    def rename(match):
        name = match.group(3)
        name = "\\cell_" + name[1:] if name.startswith("\\") else "cell_" + name
        return f"{match.group(1)}{match.group(2)} {name}{match.group(4)}"

    with open(netlist) as handle:
        text = handle.read()
    text = re.sub(r"^(\s*)((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|\w+)(\s*\()", rename, text, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text)


def simulate(args, netlist, cycles, seed):
    cells = os.path.join(args.work, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells}"],
        os.path.join(args.work, "cells.log"), "yosys read_liberty")
    copy = os.path.join(args.work, "netlist_sim.v")
    simulation_copy(netlist, copy)
    build = os.path.join(args.work, "obj")
    started = time.time()
    run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "--build-jobs", str(args.jobs),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL",
         "--top-module", "scan_shift_tb", "-Mdir", build,
         os.path.join(HERE, "scan_shift_tb.sv"), copy, cells, os.path.join(HERE, "scan_cells.v"),
         *SRAM_MODELS],
        os.path.join(args.work, "verilator.log"), "Verilator build")
    print(f"scan: simulation built in {time.time() - started:.0f} s")

    generator = random.Random(seed)
    pattern = [generator.getrandbits(8) for _ in range(cycles)]
    pattern_file = os.path.join(args.work, "pattern.txt")
    response_file = os.path.join(args.work, "response.txt")
    with open(pattern_file, "w") as handle:
        handle.writelines(f"{word:08b}\n" for word in pattern)
    if os.path.exists(response_file):
        os.remove(response_file)
    run([os.path.join(build, "Vscan_shift_tb"), f"+pattern={pattern_file}",
         f"+response={response_file}", f"+cycles={cycles}"],
        os.path.join(args.work, "simulation.log"), "scan shift simulation")
    response = []
    with open(response_file) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                response.append(int(line, 2) if set(line) <= {"0", "1"} else None)
    if len(response) != cycles:
        raise CheckError(f"the simulation wrote {len(response)} of {cycles} cycles")
    return pattern, response


def shift_delays(pattern, response, chain, inverted):
    sent = [(word >> chain) & 1 for word in pattern]
    seen = [None if word is None else (word >> chain) & 1 for word in response]
    flip = 1 if inverted else 0
    delays = []
    for delay in range(1, len(sent) - PATTERN_MARGIN + 1):
        if all(seen[index + delay] == sent[index] ^ flip for index in range(len(sent) - delay)):
            delays.append(delay)
    return delays, seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default="build/orfs/results/ihp-sg13g2/porthole_rx/base")
    parser.add_argument("--reports", default="build/orfs/reports/ihp-sg13g2/porthole_rx/base")
    parser.add_argument("--netlist", help="stitched netlist to check instead of the flow's")
    parser.add_argument("--report", help="scan report to compare with (default: the flow's)")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    failures = []
    try:
        netlist_path = find_netlist(args)
        print(f"scan: netlist {netlist_path}")
        netlist = scan_netlist.read_netlist(netlist_path)
        chains, errors = scan_netlist.trace_chains(netlist)
        failures += errors

        # lengths from the netlist, against the flow's report
        report_path = args.report or os.path.join(args.reports, "scan_chains.txt")
        report = read_report(report_path) if os.path.isfile(report_path) else None
        if report is None:
            print(f"scan: note: no scan report at {report_path}, lengths come from the netlist alone")
        print(f"scan: {'chain':<6}{'clock':<10}{'flops':>6}{'report':>8}  head, tail")
        for chain in range(8):
            if chain not in chains:
                continue
            flops = chains[chain]["flops"]
            clocks = "+".join(sorted(chains[chain]["clocks"])) or "-"
            listed = report.get(chain) if report else None
            print(f"scan: {chain:<6}{clocks:<10}{len(flops):>6}{listed[1] if listed else '-':>8}  "
                  f"{flops[0] if flops else '-'}, {flops[-1] if flops else '-'}")
            if listed and chains[chain]["complete"]:
                if listed[1] != len(flops):
                    failures.append(f"chain {chain}: {len(flops)} flops in the netlist, "
                                    f"{listed[1]} in {report_path}")
                elif flops and (listed[2] != flops[0] or listed[3] != flops[-1]):
                    failures.append(f"chain {chain}: ends differ from {report_path}")
        if report is not None:
            for chain in sorted(set(report) - set(range(8))):
                failures.append(f"chain {chain} of the report does not exist")

        # shift simulation
        ports = all(port in netlist.ports for port in ("scan_in", "scan_out", "scan_en", "test_mode"))
        if not ports:
            print("scan: no simulation, since scan ports are missing")
        else:
            lengths = {chain: len(chains[chain]["flops"]) for chain in chains if chains[chain]["complete"]}
            for chain in range(8):
                if chain not in lengths and report and chain in report:
                    lengths[chain] = report[chain][1]
            longest = max(lengths.values(), default=0)
            cycles = min(2 * longest + PATTERN_MARGIN, MAX_CYCLES)
            if not lengths:
                cycles = MAX_CYCLES
            pattern, response = simulate(args, netlist_path, cycles, args.seed)
            print(f"scan: shift simulation of {cycles} cycles at 25 MHz, test_mode and scan_en high")
            for chain in range(8):
                inverted = chains.get(chain, {}).get("inverted", False)
                delays, seen = shift_delays(pattern, response, chain, inverted)
                expected = lengths.get(chain)
                known = [bit for bit in seen[-PATTERN_MARGIN:] if bit is not None]
                if delays == [expected]:
                    print(f"scan: chain {chain} shifts through in {expected} cycles, as its length")
                    continue
                if delays:
                    found = ", ".join(str(delay) for delay in delays[:4])
                    failures.append(f"chain {chain}: pattern comes out after {found} cycles, "
                                    f"expected {expected}")
                elif len(set(known)) == 1:
                    failures.append(f"chain {chain}: scan_out[{chain}] is stuck at {known[0]}, "
                                    f"expected the pattern after {expected} cycles")
                else:
                    failures.append(f"chain {chain}: the pattern never comes out of scan_out[{chain}] "
                                    f"(expected after {expected} cycles)")
    except (CheckError, OSError, ValueError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"scan: FAIL {failure}")
    print("SCAN FAIL" if failures else "SCAN PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
