#!/usr/bin/env python3
"""Hand-off margin and buffer chains of the one layout.

Reads sign-off's setup slack in function mode at the slow corner from its
report.json and the buffer chain table of the routed database
(flow/buffer_chains.tcl), and fails unless the slack is at least --min and
the table lists no chain.
"""

import argparse
import json
import re
import sys

FIGURE = "setup_slack_func_slow_1p08V_125C_ns"
HEADER = re.compile(r"^(\S+) worst setup slack (-?\d+\.\d+) ns, window (\d+\.\d+) ns, "
                    r"(\d+) endpoints, chains (\d+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--chains", required=True, help="buffer chain table of the routed database")
    parser.add_argument("--min", type=float, default=0.10, help="least setup slack, ns")
    args = parser.parse_args()

    failures = []
    try:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
        slack = float(figures[FIGURE])
        print(f"setup slack, func, slow corner: {slack:.3f} ns (at least {args.min:.3f})")
        if slack < args.min:
            failures.append(f"setup slack {slack:.3f} ns is under the margin of {args.min:.3f} ns")
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.append(f"no setup slack read from {args.report}: {error!r}")

    try:
        with open(args.chains) as handle:
            lines = handle.read().splitlines()
        match = HEADER.match(lines[0]) if lines else None
        if not match:
            failures.append(f"{args.chains}: header not understood")
        else:
            count = int(match.group(5))
            rows = lines[1:]
            print(f"buffer chains within {match.group(3)} ns of {match.group(2)} ns: {count}")
            if count != len(rows):
                failures.append(f"{args.chains}: header says {count} chains, the table has {len(rows)}")
            for row in rows:
                print(f"  {row}")
            if count:
                failures.append(f"{count} chains of three or more single-load buffers near the worst slack")
    except OSError as error:
        failures.append(f"no chain table: {error!r}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("MARGIN FAIL" if failures else "MARGIN PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
