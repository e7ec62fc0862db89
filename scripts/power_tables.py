"""Power by unit and the clock trees by level, from a power table and a clock cell table."""
import argparse
import collections
import csv


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0] in ("u_correlator", "u_channelizer") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="instance power table (a sign-off run's power/instances.tsv, or scripts/power_estimate.tcl's)")
    parser.add_argument("--clock", required=True, help="table of scripts/clock_cells.tcl")
    args = parser.parse_args()

    rows = list(csv.DictReader(open(args.power), delimiter="\t"))
    power = {row["instance"].replace("\\", ""): float(row["total_w"]) * 1e3 for row in rows}
    clock_rows = list(csv.DictReader(open(args.clock), delimiter="\t"))
    clock_cells = {row["instance"].replace("\\", ""): row["class"] for row in clock_rows}

    # By unit: flip-flops, macros and clock gates carry their unit's name
    units = collections.defaultdict(lambda: collections.Counter())
    counts = collections.defaultdict(lambda: collections.Counter())
    for row in rows:
        name = row["instance"].replace("\\", "")
        cell = row["cell"]
        if name in clock_cells:
            kind = "clock tree"
            unit = "clock trees"
        elif cell.startswith("RM_"):
            kind, unit = "macros", unit_of(name)
        elif "sdfrbpq" in cell:
            kind, unit = "flip-flops", unit_of(name) or "(no unit name)"
        else:
            kind, unit = "other logic", unit_of(name) or "(no unit name)"
        units[unit][kind] += power[name]
        counts[unit][kind] += 1
    print("unit | flip-flops (count, mW) | macros (count, mW) | other (count, mW) | total mW")
    for unit in sorted(units, key=lambda u: -sum(units[u].values())):
        cells = []
        for kind in ("flip-flops", "macros", "other logic"):
            cells.append(f"{counts[unit][kind]} {units[unit][kind]:.2f}" if counts[unit][kind] else "")
        if unit == "clock trees":
            cells = ["", "", f"{counts[unit]['clock tree']} {units[unit]['clock tree']:.2f}"]
        print(f"{unit} | " + " | ".join(cells) + f" | {sum(units[unit].values()):.2f}")

    # Clock trees by level
    print()
    print("level | cells | masters | mean fanout | input pF | load pin pF | wire pF | mW")
    levels = collections.OrderedDict((name, []) for name in
                                     ("trunk", "tap", "tap_delay", "balance", "tree", "leaf", "gate", "gate_out", "macro", "split"))
    for row in clock_rows:
        levels.setdefault(row["class"], []).append(row)
    for level, members in levels.items():
        if not members:
            continue
        masters = collections.Counter(row["master"].replace("sg13g2_", "") for row in members)
        print(f"{level} | {len(members)} | " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items())) +
              f" | {sum(int(r['fanout']) for r in members) / len(members):.2f}"
              f" | {sum(float(r['input_ff']) for r in members) / 1e3:.3f}"
              f" | {sum(float(r['load_pin_ff']) for r in members) / 1e3:.3f}"
              f" | {sum(float(r['wire_ff']) for r in members) / 1e3:.3f}"
              f" | {sum(power.get(r['instance'].replace(chr(92), ''), 0.0) for r in members):.2f}")


if __name__ == "__main__":
    main()
