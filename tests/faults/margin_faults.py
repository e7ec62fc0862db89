#!/usr/bin/env python3
"""Planted faults for the hand-off margin and buffer chain check, on inputs made here."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import faults  # noqa: E402

HEADER = "6_final worst setup slack {slack} ns, window 0.30 ns, 412 endpoints, chains {count}"
ROW = "0.118 4 rebuffer1 rebuffer2 rebuffer3 rebuffer4 -> u_channelizer.u_fft.a_write_data[11]$_DFFE_PP_/D"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/checks/faults/margin")
    args = parser.parse_args()
    os.chdir(faults.ROOT)
    os.makedirs(args.work, exist_ok=True)

    def plant(label, figures, chains):
        folder = os.path.join(args.work, label)
        os.makedirs(folder, exist_ok=True)
        report = os.path.join(folder, "report.json")
        if figures is None:
            if os.path.exists(report):
                os.remove(report)
        else:
            with open(report, "w") as handle:
                json.dump({"figures": figures}, handle)
        table = os.path.join(folder, "chains.txt")
        with open(table, "w") as handle:
            handle.write("\n".join(chains) + "\n")
        command = [sys.executable, "scripts/check_margin.py", "--report", report, "--chains", table]
        return command, os.path.join(folder, "check.log")

    good = {"setup_slack_func_slow_1p08V_125C_ns": 0.142}
    clean = [HEADER.format(slack="0.131", count=0)]
    runs = [
        ("control", good, clean, False, "MARGIN PASS"),
        ("slack_under_margin", {"setup_slack_func_slow_1p08V_125C_ns": 0.064}, clean, True,
         "is under the margin"),
        ("slack_missing", {"setup_slack_ns": 0.142}, clean, True, "no setup slack read"),
        ("report_missing", None, clean, True, "no setup slack read"),
        ("one_chain", good, [HEADER.format(slack="0.131", count=1), ROW], True,
         "chains of three or more single-load buffers"),
        ("rows_without_count", good, [HEADER.format(slack="0.131", count=0), ROW], True,
         "header says 0 chains"),
        ("header_garbled", good, ["chains: none"], True, "header not understood"),
    ]
    results = []
    for label, figures, chains, failing, message in runs:
        command, log = plant(label, figures, chains)
        results.append((label, faults.expect(label, command, failing, message, log)))
    faults.finish(results)


if __name__ == "__main__":
    main()
