#!/usr/bin/env python3
"""Planted faults for the clock-tree and reset-release check."""

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import faults  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
LOOSE = ["--max-insertion", "10", "--max-skew-dsp", "5", "--max-skew", "5"]
IMPOSSIBLE = ["--max-insertion", "0.5", "--max-skew-dsp", "0.05", "--max-skew", "0.05"]


def openroad(script, log, **variables):
    environment = dict(os.environ, **variables)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                cwd=faults.ROOT).returncode
    if status != 0:
        raise SystemExit(f"fault: {script} failed, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default="build/orfs/results/ihp-sg13g2/porthole_rx/base")
    parser.add_argument("--work", default="build/checks/faults/clocks")
    args = parser.parse_args()
    os.chdir(faults.ROOT)
    os.makedirs(args.work, exist_ok=True)
    placed = os.path.join(args.results, "3_place.odb")
    work = os.path.abspath(args.work)

    # planted databases
    tree = os.path.join(work, "trial_tree.odb")
    print(f"fault: building a trial clock tree on a copy of {placed}")
    openroad(os.path.join(HERE, "trial_tree.tcl"), os.path.join(work, "trial_tree.log"),
             TRIAL_DB_IN=os.path.abspath(placed), TRIAL_DB_OUT=tree)
    bypass = os.path.join(work, "reset_bypass.odb")
    openroad(os.path.join(HERE, "reset_bypass.tcl"), os.path.join(work, "reset_bypass.log"),
             FAULT_DB_IN=tree, FAULT_DB_OUT=bypass, FAULT_FLOP="u_clock_reset.idle_ack$_DFF_PN0_")
    # The clk_adc toggle flop is reset from rst_dsp_n, outside its own domain's synchronizers.
    adc_bypass = os.path.join(work, "reset_adc_bypass.odb")
    openroad(os.path.join(HERE, "reset_bypass.tcl"), os.path.join(work, "reset_adc_bypass.log"),
             FAULT_DB_IN=tree, FAULT_DB_OUT=adc_bypass, FAULT_FLOP="u_clock_reset.adc_toggle$_DFF_PN0_")

    # planted constraints: clk_adc faster than its release path, and two cycles for the clk_ring release
    with open(os.path.join(faults.ROOT, "constraints", "porthole_rx_func.sdc")) as handle:
        function_sdc = handle.read()
    short = os.path.join(work, "short_period.sdc")
    line = "create_clock -name clk_adc -period 62.5 [get_ports clk_adc]"
    if line not in function_sdc:
        raise SystemExit(f"fault: '{line}' not found in the function mode constraints")
    with open(short, "w") as handle:
        handle.write(function_sdc.replace(line, line.replace("62.5", "2.0")))
    multicycle = os.path.join(work, "multicycle.sdc")
    with open(multicycle, "w") as handle:
        handle.write(function_sdc + "\nset_multicycle_path -setup 2 -to [get_pins -of_objects "
                     "[get_cells u_ring.*] -filter \"name == RESET_B\"]\n")

    runs = [
        ("notree", True, "no tree yet", [placed], []),
        ("loose", False, "CLOCKS PASS", [tree], LOOSE),
        ("limits", True, "insertion delay", [tree], IMPOSSIBLE),
        ("reset", True, "clk_dsp reset pins are not reached", [bypass], LOOSE),
        ("reset_adc", True, "clk_adc reset pins are not reached", [adc_bypass], LOOSE),
        ("period", True, "rst_adc_n func slow: recovery misses", [tree], LOOSE + ["--sdc", f"func={short}"]),
        ("multicycle", True, "more than one clk_ring period", [tree],
         LOOSE + ["--sdc", f"func={multicycle}"]),
        ("missing", True, "does not exist", [os.path.join(work, "missing.odb")], []),
    ]
    results = []
    for label, failing, message, database, limits in runs:
        command = [sys.executable, os.path.join(faults.SCRIPTS, "check_clocks.py"), "--db", database[0],
                   "--work", os.path.join(work, label), *limits]
        results.append((label, faults.expect(label, command, failing, message,
                                             os.path.join(work, f"{label}.log"))))
    faults.finish(results)


if __name__ == "__main__":
    main()
