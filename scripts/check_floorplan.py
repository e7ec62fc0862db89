#!/usr/bin/env python3
"""Holds the placed porthole_rx and its flow settings to the floorplan and scan plan."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

# Targets
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 2.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
INTERFACE_DEPTH = 90.0
INTERFACE_TOLERANCE = 5.0
TRUNK_CHANNEL = 60.0
CROSSBAR_CHANNEL = 230.0
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHAIN_CLOCKS = ["clk_dsp"] * 5 + ["clk_adc", "clk_sys", "clk_ring"]

# Rows from north to south: macro sizes west to east, and the side the pins face
ROWS = [
    (["256x48", "256x16", "64x64"], "south"),
    (["64x64", "64x64"], "north"),
    (["256x64", "256x64"], "south"),
    (["256x64", "256x64"], "north"),
]

# Faults that --plant-fault plants, and words of the failure that must catch each
FAULTS = {
    "orientation": "pins face",
    "pin-order": "pin order",
    "chain-domain": "chain 0",
    "routing-layer": "MAX_ROUTING_LAYER",
}


# Database extraction, run inside openroad -python

def extract(odb_path, fault):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    if fault == "orientation":
        lowest = min((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                     key=lambda inst: inst.getBBox().yMin())
        x, y = lowest.getLocation()
        lowest.setPlacementStatus("PLACED")
        lowest.setOrient("R0" if lowest.getOrient() == "MX" else "MX")
        lowest.setLocation(x, y)
        lowest.setPlacementStatus("FIRM")
    elif fault == "pin-order":
        first, second = block.findBTerm("clk_adc"), block.findBTerm("clk_sys")
        shapes = []
        for bterm in (first, second):
            bpin = bterm.getBPins()[0]
            rect = bpin.getBoxes()[0]
            shapes.append((rect.getTechLayer(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            odb.dbBPin_destroy(bpin)
        for bterm, (layer, x0, y0, x1, y1) in zip((first, second), reversed(shapes)):
            bpin = odb.dbBPin_create(bterm)
            odb.dbBox_create(bpin, layer, x0, y0, x1, y1)
            bpin.setPlacementStatus("PLACED")
    elif fault == "chain-domain":
        heads = []
        for chain in (0, 5):
            net = block.findBTerm(f"scan_in[{chain}]").getNet()
            heads.append(follow_to_scan_input(net))
        first_net, second_net = heads[0].getNet(), heads[1].getNet()
        heads[0].disconnect()
        heads[1].disconnect()
        heads[0].connect(second_net)
        heads[1].connect(first_net)

    data = {"die": box(block.getDieArea()), "core": box(block.getCoreArea())}

    macros = []
    cell_area = 0.0
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            pins = [iterm.getBBox() for iterm in inst.getITerms()
                    if iterm.getSigType() in ("SIGNAL", "CLOCK") and iterm.getMTerm().getMPins()]
            pin_y = sum((rect.yMin() + rect.yMax()) / 2 for rect in pins) / len(pins) / dbu
            macros.append({"name": inst.getName(), "master": master.getName(),
                           "orient": inst.getOrient(), "box": box(inst.getBBox()),
                           "status": inst.getPlacementStatus(), "pin_y": pin_y})
        else:
            cell_area += master.getWidth() * master.getHeight() / dbu / dbu
            cells.append(box(inst.getBBox()))
    data["macros"] = macros
    data["cell_area"] = cell_area
    data["cells"] = cells
    data["rows"] = [box(row.getBBox()) for row in block.getRows()]

    pins = []
    for bterm in block.getBTerms():
        shapes = [[rect.getTechLayer().getName()] + box(rect)
                  for bpin in bterm.getBPins() for rect in bpin.getBoxes()]
        pins.append({"name": bterm.getName(), "type": bterm.getSigType(), "shapes": shapes})
    data["pins"] = pins

    supply_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getBlockVia() or shape.getTechVia()
                    supply_layers.update([via.getBottomLayer().getName(), via.getTopLayer().getName()])
                else:
                    supply_layers.add(shape.getTechLayer().getName())
    data["supply_layers"] = sorted(supply_layers)

    data["chains"] = [trace_chain(block, chain) for chain in range(len(CHAIN_CLOCKS))]
    # Spare flops stay off the chains until an ECO uses them
    data["scan_flops"] = sorted(inst.getName() for inst in block.getInsts()
                                if inst.findITerm("SCD") is not None and not inst.getName().startswith("spare_"))
    return data


def is_repeater(inst):
    name = inst.getMaster().getName()
    return name.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate"))


def follow_to_scan_input(net):
    """First scan input reached from a net through repeaters."""
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                return iterm
            if is_repeater(inst):
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                if output.getNet() is not None:
                    pending.append(output.getNet())
    return None


def clock_root(net):
    """Clock port behind a clock net, through repeaters and clock gates."""
    for _ in range(64):
        if net is None:
            return ""
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return ""
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return ""
        net = source.getNet()
    return ""


def trace_chain(block, chain):
    flops = []
    problems = []
    port = block.findBTerm(f"scan_in[{chain}]")
    net = port.getNet() if port else None
    end = ""
    seen = set()
    while net is not None:
        scan_input = follow_to_scan_input(net)
        if scan_input is None:
            # the chain leaves for its port, perhaps through repeaters
            outputs = []
            pending = [net]
            visited = set()
            while pending:
                current = pending.pop()
                if current.getName() in visited:
                    continue
                visited.add(current.getName())
                outputs += [b.getName() for b in current.getBTerms() if b.getIoType() == "OUTPUT"]
                for iterm in current.getITerms():
                    inst = iterm.getInst()
                    if iterm.isInputSignal() and is_repeater(inst):
                        out = next(t for t in inst.getITerms() if t.isOutputSignal())
                        if out.getNet() is not None:
                            pending.append(out.getNet())
            scan_outputs = [name for name in outputs if name.startswith("scan_out")]
            end = " ".join(scan_outputs or outputs)
            break
        inst = scan_input.getInst()
        if inst.getName() in seen:
            problems.append(f"loop at {inst.getName()}")
            break
        seen.add(inst.getName())
        data_net = inst.findITerm("D").getNet() if inst.findITerm("D") else None
        data_driver = ""
        if data_net is not None:
            driver = next((iterm for iterm in data_net.getITerms() if iterm.isOutputSignal()), None)
            if driver is not None and driver.getInst().findITerm("CLK") is not None:
                data_driver = driver.getInst().getName()
        flops.append({"name": inst.getName(),
                      "clock": clock_root(inst.findITerm("CLK").getNet()),
                      "data_from": data_driver})
        net = inst.findITerm("Q").getNet()
    return {"flops": flops, "end": end, "problems": problems}


# Settings

def read_settings(config):
    settings = {}
    with open(config) as text:
        for line in text:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    geometry = {}
    with open(os.path.join(os.path.dirname(config), "geometry.tcl")) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+([-0-9.]+)\s*$", line)
            if match:
                geometry[match.group(1)] = float(match.group(2))
    return settings, geometry


def read_pin_order(interface):
    """Port names in the order of the Ports table."""
    with open(interface) as text:
        document = text.read()
    section = document.split("\nPorts\n-----\n", 1)[1].split("\n----", 1)[0]
    return re.findall(r"^\s+\* - ``(\w+)``\s*$", section, re.MULTILINE)


# Checks

class Verdict:
    def __init__(self):
        self.failures = []

    def check(self, passed, item, detail):
        print(f"{'pass' if passed else 'FAIL'}  {item:<24} {detail}")
        if not passed:
            self.failures.append(f"{item}: {detail}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def free_spans(core, boxes):
    spans = []
    x = core[0]
    for box in sorted(boxes):
        if box[0] > x:
            spans.append((x, box[0]))
        x = max(x, box[2])
    if core[2] > x:
        spans.append((x, core[2]))
    return spans


def intersect_spans(first, second):
    return [(max(a[0], b[0]), min(a[1], b[1])) for a in first for b in second
            if min(a[1], b[1]) > max(a[0], b[0])]


def check(data, settings, geometry, pin_order, verdict):
    die, core = data["die"], data["core"]
    macros = data["macros"]
    halo = geometry["macro_halo"]

    # Size
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
    utilization = 100.0 * (data["cell_area"] + macro_area) / core_area
    verdict.check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, "utilization",
                  f"{utilization:.1f}% of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um "
                  f"(cells {data['cell_area']:.0f} um2, macros {macro_area:.0f} um2), "
                  f"target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}")
    aspect = die_width / die_height
    verdict.check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "aspect",
                  f"die {die_width:.2f} x {die_height:.2f} um, {aspect:.3f}:1")

    # Macro rows
    verdict.check(len(macros) == sum(len(sizes) for sizes, _ in ROWS), "macro count", f"{len(macros)}")
    bottoms = sorted({m["box"][1] for m in macros}, reverse=True)
    rows = [sorted((m for m in macros if m["box"][1] == y), key=lambda m: m["box"][0]) for y in bottoms]
    verdict.check(len(rows) == len(ROWS), "macro rows", f"{len(rows)} rows by their lower edge")
    for number, (row, (sizes, side)) in enumerate(zip(rows, ROWS), start=1):
        found = [re.search(r"_(\d+x\d+)_", m["master"]).group(1) for m in row]
        verdict.check(found == sizes, f"row {number} macros", " ".join(found))
        for macro in row:
            middle = (macro["box"][1] + macro["box"][3]) / 2
            facing = "south" if macro["pin_y"] < middle else "north"
            edge = macro["box"][1] if facing == "south" else macro["box"][3]
            band = [r for r in data["rows"]
                    if r[0] < macro["box"][2] and macro["box"][0] < r[2]
                    and (edge - halo - 20.0 <= r[3] <= edge if facing == "south"
                         else edge <= r[1] <= edge + halo + 20.0)]
            verdict.check(facing == side and bool(band), f"row {number} pins face",
                          f"{macro['name']} {macro['orient']} faces {facing}, plan {side}, "
                          f"{'cell rows' if band else 'no cell rows'} beyond its pins")
            verdict.check(macro["status"] in ("FIRM", "LOCKED"), "macro fixed",
                          f"{macro['name']} {macro['status']}")
    if len(rows) == len(ROWS):
        verdict.check(abs(rows[3][0]["box"][1] - core[1]) < 0.01, "row 4 south edge",
                      f"{rows[3][0]['box'][1] - core[1]:.2f} um above the core edge")
        depth = core[3] - max(m["box"][3] for m in rows[0])
        verdict.check(abs(depth - INTERFACE_DEPTH) <= INTERFACE_TOLERANCE, "interface band",
                      f"{depth:.1f} um deep")
        stacked = all(abs(upper["box"][0] - lower["box"][0]) < 0.01
                      for upper, lower in zip(rows[2], rows[3]))
        verdict.check(stacked, "banks stacked", "banks 0 and 2, 1 and 3 share their x")

        spans = free_spans(core, [m["box"] for m in rows[0]])
        for row in rows[1:3]:
            spans = intersect_spans(spans, free_spans(core, [m["box"] for m in row]))
        inner = [span for span in spans if span[0] > core[0] and span[1] < core[2]]
        trunk = max(inner or [(0.0, 0.0)], key=lambda span: span[1] - span[0])
        middle = (die[0] + die[2]) / 2
        verdict.check(trunk[1] - trunk[0] >= TRUNK_CHANNEL, "trunk channel",
                      f"{trunk[1] - trunk[0]:.2f} um at x {trunk[0]:.2f}, its middle "
                      f"{(trunk[0] + trunk[1]) / 2 - middle:+.1f} um from the die's")
        east = min(core[2] - max(m["box"][2] for m in row) for row in rows[1:3])
        verdict.check(east >= CROSSBAR_CHANNEL, "crossbar channel", f"{east:.1f} um at the east end")

    # Keep-outs
    blocked = 0
    for macro in macros:
        keepout = [macro["box"][0] - halo + 0.01, macro["box"][1] - halo + 0.01,
                   macro["box"][2] + halo - 0.01, macro["box"][3] + halo - 0.01]
        blocked += sum(1 for cell in data["cells"] if overlaps(cell, keepout))
        blocked += sum(1 for row in data["rows"] if overlaps(row, keepout))
    verdict.check(blocked == 0, "macro halos", f"{blocked} cells or rows within {halo:.1f} um of a macro")
    if len(rows) == len(ROWS):
        channel = [rows[1][0]["box"][0], rows[2][0]["box"][3], rows[1][-1]["box"][2], rows[1][0]["box"][1]]
        inside = sum(1 for cell in data["cells"] if overlaps(cell, channel))
        verdict.check(inside == 0, "back-to-back channel", f"{inside} cells between rows 2 and 3")

    # Pins
    signal_pins = [p for p in data["pins"] if p["type"] not in ("POWER", "GROUND")]
    misplaced = [p["name"] for p in signal_pins
                 if len(p["shapes"]) != 1 or abs(p["shapes"][0][4] - die[3]) > 0.01
                 or p["shapes"][0][0] not in SIGNAL_LAYERS]
    verdict.check(not misplaced, "pins on north edge",
                  f"{len(signal_pins)} pins" + (f", off: {' '.join(misplaced[:6])}" if misplaced else ""))
    placed = sorted((p for p in signal_pins if p["shapes"]), key=lambda p: p["shapes"][0][1])
    groups = []
    bits = {}
    for pin in placed:
        base, _, bit = pin["name"].partition("[")
        if not groups or groups[-1] != base:
            groups.append(base)
        if bit:
            bits.setdefault(base, []).append(int(bit.rstrip("]")))
    monotonic = all(b == sorted(b) or b == sorted(b, reverse=True) for b in bits.values())
    verdict.check(groups == pin_order and monotonic, "pin order",
                  "as the interface's Ports table" if groups == pin_order and monotonic
                  else f"placed {' '.join(groups[:12])} ...")
    clock = next((p for p in placed if p["name"] == "clk_dsp"), None)
    if clock and len(rows) == len(ROWS):
        x = (clock["shapes"][0][1] + clock["shapes"][0][3]) / 2
        verdict.check(trunk[0] <= x <= trunk[1], "clk_dsp over trunk",
                      f"x {x:.2f}, {x - (die[0] + die[2]) / 2:+.1f} um from the die's middle")

    # Supplies and layers
    supply_pins = [p for p in data["pins"] if p["type"] in ("POWER", "GROUND")]
    layers = {shape[0] for pin in supply_pins for shape in pin["shapes"]}
    names = sorted(p["name"] for p in supply_pins)
    verdict.check(names == ["VDD", "VSS"] and layers == {SUPPLY_LAYER}, "supply pins",
                  f"{' '.join(names)} on {' '.join(sorted(layers))}")
    verdict.check("TopMetal2" not in data["supply_layers"], "no TopMetal2",
                  f"grid on {' '.join(data['supply_layers'])}")
    verdict.check(settings.get("MIN_ROUTING_LAYER") == SIGNAL_LAYERS[0]
                  and settings.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[-1], "routing layers",
                  f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}, "
                  f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")

    # Scan chains
    clock_of = {flop["name"]: flop["clock"] for chain in data["chains"] for flop in chain["flops"]}
    chained = []
    for number, (chain, clock_name) in enumerate(zip(data["chains"], CHAIN_CLOCKS)):
        flops = chain["flops"]
        clocks = sorted({flop["clock"] for flop in flops})
        tail = flops[-1] if flops else None
        first_stage = bool(tail) and (
            re.search(r"\.stage1(\$|$)", tail["name"]) is not None
            or clock_of.get(tail["data_from"], tail["clock"]) != tail["clock"])
        ok = (flops and clocks == [clock_name] and chain["end"] == f"scan_out[{number}]"
              and not chain["problems"] and not first_stage)
        verdict.check(bool(ok), f"chain {number}",
                      f"{len(flops)} flops on {' '.join(clocks) or 'none'}, ends at "
                      f"{chain['end'] or 'nothing'}{', tail is a first stage' if first_stage else ''}"
                      f"{'; ' + '; '.join(chain['problems']) if chain['problems'] else ''}")
        chained += [flop["name"] for flop in flops]
    missing = len(data["scan_flops"]) - len(set(chained))
    verdict.check(missing == 0 and len(chained) == len(set(chained)), "every flop chained",
                  f"{len(set(chained))} of {len(data['scan_flops'])} scan flops, "
                  f"{len(chained) - len(set(chained))} twice")


def run_extraction(odb_path, fault):
    if not os.path.isfile(odb_path):
        raise RuntimeError(f"no database at {odb_path}")
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "floorplan.json")
        environment = dict(os.environ, PRX_CHECK_ODB=odb_path, PRX_CHECK_JSON=output,
                           PRX_CHECK_FAULT=fault or "")
        result = subprocess.run(["openroad", "-no_splash", "-python", "-exit", os.path.abspath(__file__)],
                                env=environment, capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not os.path.exists(output):
            sys.stderr.write(result.stdout[-1500:] + result.stderr[-1500:])
            raise RuntimeError(f"extraction from {odb_path} failed")
        with open(output) as text:
            return json.load(text)


def run(args, fault):
    settings, geometry = read_settings(args.config)
    if fault == "routing-layer":
        settings["MAX_ROUTING_LAYER"] = "TopMetal1"
    pin_order = read_pin_order(args.interface)
    if not pin_order:
        raise RuntimeError(f"no Ports table in {args.interface}")
    data = run_extraction(args.odb, fault)
    verdict = Verdict()
    check(data, settings, geometry, pin_order, verdict)
    return verdict.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--plant-fault", choices=sorted(FAULTS) + ["all"],
                        help="plant a bad input and expect the check to catch it")
    args = parser.parse_args()

    try:
        if not args.plant_fault:
            failures = run(args, None)
            print(f"check_floorplan: {'FAIL, ' + str(len(failures)) + ' items' if failures else 'pass'}")
            return 1 if failures else 0

        missed = []
        for fault in sorted(FAULTS) if args.plant_fault == "all" else [args.plant_fault]:
            print(f"\nplanted fault: {fault}")
            failures = run(args, fault)
            caught = [failure for failure in failures if FAULTS[fault] in failure]
            print(f"fault {fault}: {'caught, ' + caught[0] if caught else 'MISSED'}")
            if not caught:
                missed.append(fault)
        print(f"check_floorplan faults: {'missed ' + ' '.join(missed) if missed else 'all caught'}")
        return 1 if missed else 0
    except (OSError, RuntimeError, KeyError, ValueError, IndexError, subprocess.TimeoutExpired) as error:
        print(f"check_floorplan: cannot run: {error}")
        return 1


if __name__ == "__main__":
    if os.environ.get("PRX_CHECK_JSON"):
        extracted = extract(os.environ["PRX_CHECK_ODB"], os.environ.get("PRX_CHECK_FAULT"))
        with open(os.environ["PRX_CHECK_JSON"], "w") as result:
            json.dump(extracted, result)
    else:
        sys.exit(main())
