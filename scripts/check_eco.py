#!/usr/bin/env python3
"""Hold and setup at every SRAM input before and after the hold ECO."""

import argparse
import sys

MODES = ("func", "shift")


class CheckError(Exception):
    pass


def read_table(path):
    slacks = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3:
            raise CheckError(f"{path}:{number}: expected pin, hold and setup slack: {line!r}")
        try:
            slacks[fields[0]] = (float(fields[1]), float(fields[2]))
        except ValueError:
            raise CheckError(f"{path}:{number}: slack is not a number: {line!r}")
    if not slacks:
        raise CheckError(f"{path} holds no SRAM input")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True,
                        help="folder with sram_before_MODE.tsv and sram_after_MODE.tsv")
    parser.add_argument("--hold-ns", type=float, default=0.030)
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    failures = []
    try:
        for mode in MODES:
            before = read_table(f"{args.tables}/sram_before_{mode}.tsv")
            after = read_table(f"{args.tables}/sram_after_{mode}.tsv")
            if set(before) != set(after):
                failures.append(f"{mode}: the ECO changed the set of timed SRAM inputs "
                                f"({len(before)} before, {len(after)} after)")
            print(f"eco: {mode} mode, {len(after)} SRAM inputs, worst {args.worst} hold slacks "
                  f"at the fast corner (ns)")
            print(f"eco:   {'before':>8} {'after':>8}  setup after  pin")
            for pin in sorted(before, key=lambda name: before[name][0])[:args.worst]:
                hold_after, setup_after = after.get(pin, (float("nan"), float("nan")))
                print(f"eco:   {before[pin][0]:8.4f} {hold_after:8.4f} {setup_after:12.4f}  {pin}")
            low = sorted((slack[0], pin) for pin, slack in after.items() if slack[0] < args.hold_ns)
            for slack, pin in low:
                failures.append(f"{mode}: {pin} has {slack:.4f} ns of hold slack, under {args.hold_ns}")
            late = sorted((slack[1], pin) for pin, slack in after.items() if slack[1] < 0)
            for slack, pin in late:
                failures.append(f"{mode}: {pin} misses setup by {-slack:.4f} ns")
            hold = min(slack[0] for slack in after.values())
            setup = min(slack[1] for slack in after.values())
            print(f"eco: {mode} worst hold {hold:.4f} ns (fast), worst setup {setup:.4f} ns (slow)")
    except CheckError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"eco: FAIL {failure}")
    print("ECO FAIL" if failures else "ECO PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
