#!/usr/bin/env python3
"""Cells, flops and area of each unit in a placed database, as an RST table."""

import argparse
import collections
import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# One line a cell: name, master, area, sequential, then NET:DIRECTION for each
# signal pin. Names are written without the database's escapes.
DUMP = r"""
read_db $::env(UNIT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(UNIT_DUMP) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set line [list [string map {\\ {}} [$inst getName]] [$master getName] [$master getType] $area [$master isSequential]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend line "[$net getId]:[$iterm getIoType]"
  }
  puts $channel [join $line "\t"]
}
close $channel
"""

# Instance paths of the units, longest first, and the names used in the
# specification's unit table
UNITS = [
    ("u_correlator.g_lane[0]", "correlator lane 0"),
    ("u_correlator.g_lane[1]", "correlator lane 1"),
    ("u_correlator.g_lane[2]", "correlator lane 2"),
    ("u_correlator.g_lane[3]", "correlator lane 3"),
    ("u_correlator.u_crossbar", "crossbar"),
    ("u_correlator", "lane record arbiter"),
    ("u_channelizer.u_fir", "FIR"),
    ("u_channelizer.u_fft", "FFT"),
    ("u_channelizer.u_derotator", "derotator"),
    ("u_capture", "capture"),
    ("u_input_fifo", "input FIFO"),
    ("u_frame_input", "frame input"),
    ("u_events", "events"),
    ("u_event_fifo", "event FIFO"),
    ("u_axis_out", "AXI4-Stream output"),
    ("u_ring", "ring"),
    ("u_config", "configuration, dsp side"),
    ("u_config_adc", "configuration, adc side"),
    ("u_clock_reset", "clocks and resets"),
    ("u_busy_monitor", "busy monitor"),
]


def unit_of(name):
    for prefix, _ in UNITS:
        if name == prefix or name.startswith(prefix + "."):
            return prefix
    return None


def read_cells(database):
    with tempfile.TemporaryDirectory() as work:
        dump = os.path.join(work, "cells.txt")
        script = os.path.join(work, "dump.tcl")
        with open(script, "w") as handle:
            handle.write(DUMP)
        environment = dict(os.environ, UNIT_DB=database, UNIT_DUMP=dump)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                capture_output=True, text=True, env=environment)
        if result.returncode != 0 or not os.path.isfile(dump):
            sys.exit(f"unit table: openroad could not read {database}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        cells = {}
        with open(dump) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 5:
                    sys.exit(f"unit table: unparsed line in the dump: {line.strip()}")
                name, master, kind, area, sequential = fields[:5]
                pins = [pin.rsplit(":", 1) for pin in fields[5:]]
                cells[name] = {"master": master, "kind": kind, "area": float(area),
                               "sequential": sequential == "1", "pins": pins}
    return cells


def attribute(cells):
    """Unit of every cell: its own name's, else that of the named cells it
    feeds when they all belong to one unit, "shared" when they belong to
    several, else that of the nearest named cell that drives it"""
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for net, direction in cell["pins"]:
            (drivers if direction == "OUTPUT" else loads)[net].append(name)
    unit = {name: unit_of(name) for name in cells if unit_of(name)}
    bits = {prefix: 1 << number for number, (prefix, _) in enumerate(UNITS)}

    # units that each unnamed cell feeds, back from the named cells' inputs
    feeds = collections.Counter()
    queue = collections.deque((name, bits[unit[name]]) for name in sorted(unit))
    while queue:
        name, mask = queue.popleft()
        for net, direction in cells[name]["pins"]:
            if direction == "OUTPUT":
                continue
            for driver in drivers[net]:
                if driver not in unit and feeds[driver] | mask != feeds[driver]:
                    feeds[driver] |= mask
                    queue.append((driver, feeds[driver]))
    for name, mask in feeds.items():
        owners = [prefix for prefix, bit in bits.items() if mask & bit]
        unit[name] = owners[0] if len(owners) == 1 else "shared"

    # the rest drive only ports: forward from their drivers
    queue = collections.deque(sorted(name for name in unit if unit[name] != "shared"))
    while queue:
        name = queue.popleft()
        for net, direction in cells[name]["pins"]:
            if direction != "OUTPUT":
                continue
            for load in loads[net]:
                if load not in unit:
                    unit[load] = unit[name]
                    queue.append(load)
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default="build/orfs/results/ihp-sg13g2/porthole_rx/base/3_place.odb")
    parser.add_argument("--title", default="", help="caption of the table")
    args = parser.parse_args()
    database = os.path.abspath(os.path.join(ROOT, args.db))
    if not os.path.isfile(database):
        sys.exit(f"unit table: {database} does not exist")

    cells = read_cells(database)
    unit = attribute(cells)
    rows = collections.OrderedDict((prefix, collections.Counter()) for prefix, _ in UNITS)
    rows["shared"] = collections.Counter()
    rows[None] = collections.Counter()
    for name, cell in cells.items():
        row = rows[unit.get(name)]
        if cell["kind"] == "BLOCK":
            row["macros"] += 1
            continue
        row["cells"] += 1
        row["area"] += cell["area"]
        if cell["sequential"] and "slgcp" not in cell["master"]:
            row["flops"] += 1

    names = dict(UNITS)
    bits = set(names)
    names["shared"] = "shared by several units"
    names[None] = "no unit"
    total = collections.Counter()
    body = []
    for prefix, row in rows.items():
        if prefix is None and not row:
            continue
        total.update(row)
        body.append((names[prefix], f"``{prefix}``" if prefix in bits else "", row))
    body.append(("total", "", total))

    print(f".. list-table:: {args.title}".rstrip())
    print("   :header-rows: 1")
    print()
    for label, path, row in [("Unit", "Instance", None)] + body:
        if row is None:
            values = ["Cells", "Flops", "Cell area (um2)", "Share of cells", "Macros"]
        else:
            values = [f"{row['cells']:,}", f"{row['flops']:,}", f"{row['area']:,.0f}",
                      f"{100.0 * row['cells'] / total['cells']:.1f}%", f"{row['macros']}" if row["macros"] else ""]
        print(f"   * - {label}")
        print(f"     - {path}" if path else "     -")
        for value in values:
            print(f"     - {value}" if value else "     -")


if __name__ == "__main__":
    main()
