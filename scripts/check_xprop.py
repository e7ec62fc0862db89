#!/usr/bin/env python3
"""Four-state reset check of porthole_rx in Icarus, RTL and synthesized netlist."""

import argparse
import glob
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
PRIMITIVES = os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
SRAM_MODELS = [os.path.join(PDK, "sg13g2_sram", "verilog", f"RM_IHPSG13_1P_{size}_c2_bm_bist.v")
               for size in ("256x16", "256x48", "64x64", "256x64")]
SRAM_MODELS.append(os.path.join(PDK, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))

# Icarus warnings about constructs it simulates anyway
HARMLESS = ("sorry: ifnone with an edge-sensitive path",
            "sorry: constant selects in always_* processes")


class CheckError(Exception):
    pass


# The kit's flops change Q in zero time. Behind a clock gate or a tree of
# buffers a flop then samples the new Q of its neighbour in the same edge,
# so the working copy gives Q and Q_N 100 ps.
def delayed_cells(work):
    target = os.path.join(work, "sg13g2_stdcell_q_delay.v")
    with open(CELLS) as handle:
        text = handle.read()
    text, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #(0.1) (\2, ", text, flags=re.M)
    if count == 0:
        raise CheckError(f"no flop output found to delay in {CELLS}")
    with open(target, "w") as handle:
        handle.write(text)
    return target


def simulate(name, sources, work, cycles):
    for source in sources:
        if not os.path.isfile(source):
            raise CheckError(f"{name}: {source} does not exist")
    image = os.path.join(work, f"{name}.vvp")
    compile_log = os.path.join(work, f"{name}_compile.log")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xprop_tb", "-o", image,
               os.path.join(HERE, "xprop_tb.sv"), *sources]
    with open(compile_log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(compile_log) as handle:
        problems = [line.rstrip() for line in handle if line.strip() and not line.startswith(HARMLESS)
                    and not any(text in line for text in HARMLESS)]
    if status != 0 or not os.path.isfile(image):
        raise CheckError(f"{name}: iverilog failed (exit {status}), see {compile_log}:\n    "
                         + "\n    ".join(problems[:10]))
    run_log = os.path.join(work, f"{name}_run.log")
    with open(run_log, "w") as handle:
        status = subprocess.run(["vvp", "-n", image, f"+cycles={cycles}"],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(run_log) as handle:
        lines = [line.rstrip() for line in handle]
    for line in lines:
        if line.startswith("xprop:") or line.startswith("XPROP"):
            print(f"xprop: {name}: {line.removeprefix('xprop: ')}")
    if status != 0:
        raise CheckError(f"{name}: vvp failed (exit {status}), see {run_log}")
    verdicts = [line for line in lines if line.startswith("XPROP ")]
    if not verdicts:
        raise CheckError(f"{name}: the simulation ended without a verdict, see {run_log}")
    if verdicts[-1] != "XPROP PASS":
        raise CheckError(f"{name}: a control output is X or Z after reset ({verdicts[-1]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default="build/orfs/results/ihp-sg13g2/porthole_rx/base")
    parser.add_argument("--netlist", help="netlist to check (default: the flow's 1_2_yosys.v)")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
    parser.add_argument("--only", choices=("rtl", "netlist", "both"), default="both")
    parser.add_argument("--cycles", type=int, default=3000, help="clk_dsp cycles after the resets")
    parser.add_argument("--work", default="build/checks/xprop")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    failures = []
    try:
        models = [delayed_cells(args.work), PRIMITIVES, *SRAM_MODELS]
        if args.only in ("rtl", "both"):
            rtl = sorted(glob.glob(os.path.join(args.rtl, "*.sv")))
            if not rtl:
                raise CheckError(f"no RTL in {args.rtl}")
            try:
                simulate("rtl", rtl + models, args.work, args.cycles)
            except CheckError as error:
                failures.append(str(error))
        if args.only in ("netlist", "both"):
            netlist = args.netlist or os.path.join(args.results, "1_2_yosys.v")
            print(f"xprop: netlist {netlist}")
            if os.path.isfile(netlist):
                newer = [path for path in glob.glob(os.path.join(args.rtl, "*.sv"))
                         if os.path.getmtime(path) > os.path.getmtime(netlist)]
                if newer:
                    print(f"xprop: note: the netlist is older than {len(newer)} RTL files "
                          f"({', '.join(sorted(os.path.basename(path) for path in newer)[:3])})")
            try:
                simulate("netlist", [netlist] + models, args.work, args.cycles)
            except CheckError as error:
                failures.append(str(error))
    except (CheckError, OSError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"xprop: FAIL {failure}")
    print("XPROP FAIL" if failures else "XPROP PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
