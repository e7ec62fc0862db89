#!/usr/bin/env python3
"""Planted faults for the ECO stage's SRAM input check, made from its own tables."""

import argparse
import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import faults  # noqa: E402

MODES = ("func", "shift")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", default="build/orfs/reports/ihp-sg13g2/porthole_rx/base_eco")
    parser.add_argument("--work", default="build/checks/faults/eco")
    args = parser.parse_args()
    os.chdir(faults.ROOT)
    os.makedirs(args.work, exist_ok=True)

    good = {}
    for tag in ("before", "after"):
        for mode in MODES:
            with open(os.path.join(args.tables, f"sram_{tag}_{mode}.tsv")) as handle:
                good[tag, mode] = handle.read().splitlines()

    def plant(label, mode, change):
        folder = os.path.join(args.work, label)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for (tag, table_mode), lines in good.items():
            if tag == "after" and table_mode == mode:
                lines = change(list(lines))
            with open(os.path.join(folder, f"sram_{tag}_{table_mode}.tsv"), "w") as handle:
                handle.write("\n".join(lines) + ("\n" if lines else ""))
        return folder

    def slack(lines, column, value):
        pin, hold, setup = lines[0].split()
        fields = [pin, hold, setup]
        fields[column] = value
        lines[0] = " ".join(fields)
        return lines

    runs = [
        # the tables as the ECO stage wrote them
        ("clean", plant("clean", "func", lambda lines: lines), False, "ECO PASS"),
        # one SRAM input 1 ps short of the bar in shift mode
        ("hold", plant("hold", "shift", lambda lines: slack(lines, 1, "0.0290")), True,
         "under 0.03"),
        # one SRAM input late at the slow corner
        ("setup", plant("setup", "func", lambda lines: slack(lines, 2, "-0.0010")), True,
         "misses setup"),
        # an SRAM input that the after table lost
        ("lost", plant("lost", "func", lambda lines: lines[1:]), True, "changed the set"),
        # an empty table, as from a timing run that stopped
        ("empty", plant("empty", "shift", lambda lines: []), True, "holds no SRAM input"),
        # a line that the check cannot read
        ("garbled", plant("garbled", "func", lambda lines: lines[:-1] + ["pin 0.1"]), True,
         "expected pin, hold and setup"),
    ]
    results = []
    for label, folder, failing, message in runs:
        command = [sys.executable, os.path.join(faults.SCRIPTS, "check_eco.py"), "--tables", folder]
        results.append((label, faults.expect(label, command, failing, message,
                                             os.path.join(args.work, f"{label}.log"))))
    faults.finish(results)


if __name__ == "__main__":
    main()
