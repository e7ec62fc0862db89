#!/usr/bin/env python3
"""Testbench runs with further stimulus seeds on the routed porthole_rx netlist, or on RTL."""

import argparse
import glob
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_scan  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

# Lines of the bench worth keeping in the record
SUMMARY = ("test ", "stops within", "BENCH")


def build(args, netlist, bench):
    if args.rtl:
        design = args.rtl + [os.path.join(HERE, "scan_cells.v")]
    else:
        cells = os.path.join(args.work, "cells.v")
        check_scan.run(["yosys", "-q", "-p",
                        f"read_liberty -ignore_miss_func {check_scan.LIBERTY}; write_verilog -noattr {cells}"],
                       os.path.join(args.work, "cells.log"), "yosys read_liberty")
        copy = os.path.join(args.work, "netlist_sim.v")
        check_scan.simulation_copy(netlist, copy)
        design = [copy, cells, os.path.join(HERE, "scan_cells.v")]
    expanded = []
    for source in (os.path.join(args.bench_root, path) for path in bench["files"]):
        matches = sorted(glob.glob(source))
        if not matches:
            raise check_scan.CheckError(f"bench file {source} does not exist")
        expanded += matches
    started = time.time()
    check_scan.run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "--build-jobs", str(args.jobs),
                    "--timescale", bench.get("timescale", "1ns/1ps"),
                    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL",
                    "--x-assign", "unique", "--x-initial", "unique",
                    "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
                    "--top-module", bench["top"], "-Mdir", os.path.join(args.work, "obj"),
                    *expanded, *design, *check_scan.SRAM_MODELS],
                   os.path.join(args.work, "verilator.log"), "Verilator build")
    print(f"seeds: simulation built in {time.time() - started:.0f} s")
    return os.path.join(args.work, "obj", f"V{bench['top']}")


def simulate(args, binary, period, test, seed):
    log = os.path.join(args.work, f"{test}.seed{seed}.log")
    # The start state of flops and memories is drawn from the same number.
    command = [binary, f"+test={test}", f"+seed={seed}", f"+period_ns={period}",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    started = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    with open(log) as handle:
        lines = handle.read().splitlines()
    return test, seed, status, lines, time.time() - started, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default="build/orfs/results/ihp-sg13g2/porthole_rx/base")
    parser.add_argument("--netlist", help="routed netlist to simulate instead of the flow's")
    parser.add_argument("--rtl", nargs="+", help="RTL files to simulate instead of a netlist")
    parser.add_argument("--bench-root", default=ROOT,
                        help="folder holding the bench's files, such as a checkout of the netlist's commit")
    parser.add_argument("--work", default="build/checks/seeds")
    parser.add_argument("--test", nargs="+", default=["stop_restart"], help="bench runs, one build for all")
    parser.add_argument("--seeds", type=int, nargs="+", default=[2, 3])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--design", default="design.json",
                        help="design file whose first clock's period the runs take (a grade's own)")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    failures = []
    try:
        with open(os.path.join(ROOT, args.design)) as handle:
            design = json.load(handle)
        period = design["clocks"][0]["period_ns"]
        if args.rtl:
            missing = [path for path in args.rtl if not os.path.isfile(path)]
            if missing:
                raise check_scan.CheckError(f"RTL file {missing[0]} does not exist")
            netlist = None
            print(f"seeds: RTL of {len(args.rtl)} files, bench from {os.path.abspath(args.bench_root)}")
        else:
            netlist = check_scan.find_netlist(args)
            print(f"seeds: netlist {netlist}, bench from {os.path.abspath(args.bench_root)}")
        binary = build(args, netlist, design["bench"])

        runs = [(test, seed) for test in args.test for seed in args.seeds]
        with ThreadPoolExecutor(max_workers=min(args.jobs, len(runs))) as pool:
            outcomes = list(pool.map(lambda run: simulate(args, binary, period, *run), runs))
        for test, seed, status, lines, seconds, log in outcomes:
            print(f"seeds: {test} seed {seed}, {seconds:.0f} s, {log}")
            for line in lines:
                if line.startswith(SUMMARY) or f"{test}:" in line:
                    print(f"    {line}")
            ending = [line for line in lines if line.strip() and not line.startswith("- ")]
            if status != 0:
                failures.append(f"{test} seed {seed}: the simulation stopped with exit {status}")
            if not ending or ending[-1] != "BENCH PASS":
                failures.append(f"{test} seed {seed}: does not end in BENCH PASS")
            if any("BENCH FAIL" in line or "BENCH ERROR" in line or "%Error" in line for line in lines):
                failures.append(f"{test} seed {seed}: the bench reports errors")
    except (check_scan.CheckError, OSError, ValueError, KeyError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"seeds: FAIL {failure}")
    print("SEEDS FAIL" if failures else "SEEDS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
