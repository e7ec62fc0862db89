#!/usr/bin/env python3
"""Masks that differ between two GDS files of porthole_rx, layer by layer."""

import argparse
import os
import re
import sys
import time

import klayout.db as db

# Layers that a metal-only change may touch: the routing metals and their cuts
METAL_LAYERS = re.compile(r"^(Metal[1-5]|Via[1-4]|TopVia[12]|TopMetal[12])$")


def layer_names(lyp):
    names = {}
    with open(lyp) as handle:
        text = handle.read()
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
        names[source] = name
    return names


def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"masks: FAIL no GDS at {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"masks: FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the earlier release")
    parser.add_argument("--after", required=True, help="GDS of the changed release")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    names = layer_names(args.lyp)
    before, before_top = read(args.before)
    after, after_top = read(args.after)
    store = db.DeepShapeStore()
    store.threads = args.threads

    layers = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = None
    failures = []
    changed = []
    print(f"{'layer':<8} {'name':<22} {'shapes before':>14} {'shapes after':>13} {'xor area (um2)':>15}")
    for layer, datatype in sorted(layers):
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        name = names.get(f"{layer}/{datatype}", "unnamed")
        count = [region.count() for region in regions]
        mark = ""
        if not difference.is_empty():
            changed.append(name)
            mark = "  changed"
            if not METAL_LAYERS.match(name.split(".")[0]):
                failures.append(f"{name} ({layer}/{datatype}) differs by {area:.3f} um2")
        print(f"{layer:>3}/{datatype:<4} {name:<22} {count[0]:>14} {count[1]:>13} {area:>15.3f}{mark}")

    print(f"masks: {len(layers)} layers compared in {time.time() - started:.0f} s")
    print(f"masks: changed: {', '.join(changed) if changed else 'none'}")
    for failure in failures:
        print(f"masks: FAIL a base layer changed: {failure}")
    print("MASKS FAIL" if failures else "MASKS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
