#!/usr/bin/env python3
"""Register load and SRAM access rates of the RTL over the workload run's sample stream.

We flatten the RTL with Yosys to word-level registers (proc, memory, opt_dff,
no techmap), append counters on every load enable, gated clock and SRAM port
to that netlist, and run it in place of the RTL in the workload run. The
window comes from a first run on the RTL, and the netlist run must repeat its
figures. Rising edges at from < t <= to are counted.
"""

import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
MACROS = {
    "RM_IHPSG13_1P_256x16_c2_bm_bist": (256, 16),
    "RM_IHPSG13_1P_256x48_c2_bm_bist": (256, 48),
    "RM_IHPSG13_1P_64x64_c2_bm_bist": (64, 64),
    "RM_IHPSG13_1P_256x64_c2_bm_bist": (256, 64),
}
CLOCKS = ["clk_dsp", "clk_adc", "clk_sys", "clk_ring"]
THREADS = 4
RAM_FIELDS = 7


def run(command, log, cwd=ROOT):
    print("+", " ".join(command), file=sys.stderr)
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"failed, see {log}")


def write_stubs(path):
    lines = ["(* blackbox *) module sg13g2_slgcp_1(output GCLK, input CLK, input GATE, input SCE); endmodule"]
    for name, (words, bits) in MACROS.items():
        address = (words - 1).bit_length()
        lines.append(
            f"(* blackbox *) module {name}(input A_CLK, A_MEN, A_WEN, A_REN, input [{address - 1}:0] A_ADDR,"
            f" input [{bits - 1}:0] A_DIN, input A_DLY, output [{bits - 1}:0] A_DOUT, input [{bits - 1}:0] A_BM,"
            f" input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,"
            f" input [{address - 1}:0] A_BIST_ADDR, input [{bits - 1}:0] A_BIST_DIN, input [{bits - 1}:0] A_BIST_BM);"
            f" endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_models(path):
    # Same functional models as the bench's own build, with the clock gate
    # cell written as its latch because the stdcell model needs UDPs.
    parts = ["`timescale 1ns/1ps"]
    for name in list(MACROS) + ["RM_IHPSG13_1P_core_behavioral_bm_bist"]:
        with open(f"{PDK}/{name}.v") as source:
            parts.append(source.read())
    parts.append("""
module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic state;
  always_latch if (!CLK) state = GATE | SCE;
  assign GCLK = CLK & state;
endmodule
""")
    with open(path, "w") as out:
        out.write("\n".join(parts))


def synthesize(build):
    stubs = os.path.join(build, "stubs.v")
    write_stubs(stubs)
    sources = " ".join(sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv"))))
    script = (
        f"read_slang {sources} {stubs} --top porthole_rx; hierarchy -top porthole_rx; proc;"
        f" flatten; opt_clean; opt_dff; memory; opt_clean; opt_dff; opt_clean; bwmuxmap; opt_clean;"
        f" stat; write_json {build}/netlist.json; write_verilog -norename -noattr {build}/netlist.v"
    )
    run(["yosys", "-p", script], os.path.join(build, "yosys.log"))

    # instance names only
    script = (f"read_slang {sources} {stubs} --top porthole_rx --keep-hierarchy; hierarchy -top porthole_rx;"
              f" write_json {build}/hierarchy.json")
    run(["yosys", "-p", script], os.path.join(build, "hierarchy.log"))


# Netlist access

class Netlist:
    def __init__(self, build):
        module = json.load(open(os.path.join(build, "netlist.json")))["modules"]["porthole_rx"]
        self.cells = module["cells"]
        self.names = collections.defaultdict(list)
        self.net_bits = {name: net["bits"] for name, net in module["netnames"].items()}
        for name, net in module["netnames"].items():
            width = len(net["bits"])
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    if width == 1 and not net.get("offset", 0):
                        index = None
                    elif net.get("upto"):
                        index = net.get("offset", 0) + width - 1 - position
                    else:
                        index = net.get("offset", 0) + position
                    self.names[bit].append((net["hide_name"], name, index))
        for bit in self.names:
            self.names[bit].sort(key=lambda entry: (entry[0], entry[1].count("."), len(entry[1])))
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)
        # Elaborated modules are named after their instance (prx_lane$porthole_rx.u_correlator...).
        self.instance_module = {"": "porthole_rx.sv"}
        hierarchy = json.load(open(os.path.join(build, "hierarchy.json")))["modules"]
        for name, module in hierarchy.items():
            if "$porthole_rx." in name:
                kind, path = name.split("$porthole_rx.", 1)
                source = module["attributes"].get("src", kind + ".sv").split(":")[0]
                self.instance_module[path] = os.path.basename(source)

    def port(self, name):
        return self.net_bits[name][0]

    def verilog(self, bits):
        # Escaped identifiers end at white space, so each one keeps a trailing blank.
        terms = []
        for bit in reversed(bits):
            if not isinstance(bit, int):
                terms.append("1'b0" if bit == "0" else "1'b1" if bit == "1" else "1'bx")
                continue
            hidden, name, index = self.names[bit][0]
            terms.append(f"\\{name} " if index is None else f"\\{name} [{index}]")
        return terms[0] if len(terms) == 1 else "{" + ", ".join(terms) + "}"

    def public(self, bit, scope=""):
        if not isinstance(bit, int):
            return f"1'b{bit}"
        entries = self.names[bit]
        local = [entry for entry in entries if not entry[0] and scope and entry[1].startswith(scope + ".")]
        hidden, name, index = local[0] if local else entries[0]
        if hidden:
            return None
        return name if index is None else f"{name}[{index}]"

    def describe(self, bit, scope="", depth=3):
        name = self.public(bit, scope)
        if name or depth == 0 or bit not in self.driver:
            return name or "(internal)"
        cell_name, port = self.driver[bit]
        cell = self.cells[cell_name]
        inputs = [p for p, d in cell.get("port_directions", {}).items() if d == "input"]
        arguments = []
        for p in inputs:
            bits = cell["connections"][p]
            if len(bits) <= 3:
                texts = [self.describe(b, scope, depth - 1) for b in reversed(bits)]
                arguments.append(texts[0] if len(texts) == 1 else "{" + ", ".join(texts) + "}")
            else:
                words = sorted({(self.public(b, scope) or "").split("[")[0] for b in bits} - {""})
                arguments.append("{" + ",".join(words[:3]) + ("..." if len(words) > 3 else "") + "}"
                                 if words else f"({len(bits)} internal bits)")
        return f"{cell['type'].lstrip('$')}(" + ", ".join(arguments) + ")"

    def instance(self, cell, bit):
        # The register belongs to the deepest instance among the names of
        # its output whose module matches the cell's source file, because a
        # child's input port and a parent's wire alias the same bit.
        source = os.path.basename(cell["attributes"].get("src", "").split(":")[0])
        best = None
        for hidden, name, index in self.names.get(bit, []):
            if hidden:
                continue
            path = name.rsplit(".", 1)[0] if "." in name else ""
            if source and self.instance_module.get(path) != source:
                continue
            if best is None or path.count(".") > best[0].count("."):
                best = (path, name[len(path) + 1:] if path else name, index)
        return best or ("?", "?", None)


def unit_of(path):
    parts = re.split(r"\.(?![^\[]*\])", path) if path else []
    if not parts:
        return "porthole_rx"
    if parts[0] in ("u_channelizer", "u_correlator") and len(parts) > 1:
        return ".".join(parts[:2])
    return parts[0]


# Probe generation

def collect(netlist):
    groups = collections.OrderedDict()
    conditions = {}
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if "dff" not in kind:
            continue
        parameters = cell["parameters"]
        connections = cell["connections"]
        clock = connections["CLK"][0]
        clock_edge = "posedge" if int(parameters["CLK_POLARITY"], 2) else "negedge"
        enable = None
        if "EN" in connections:
            enable = (connections["EN"][0], int(parameters["EN_POLARITY"], 2))
        reset = None
        if kind == "$sdffe":
            reset = (connections["SRST"][0], int(parameters["SRST_POLARITY"], 2))
        for bit in connections["Q"]:
            path, register, index = netlist.instance(cell, bit)
            condition = conditions.setdefault((clock, clock_edge, enable, reset), len(conditions))
            key = (path, clock, clock_edge, enable, reset)
            group = groups.setdefault(key, {"bits": 0, "registers": collections.defaultdict(list),
                                            "types": set(), "condition": condition})
            group["bits"] += 1
            group["registers"][register].append(index)
            group["types"].add(kind.lstrip("$"))
    return groups, list(conditions)


def gates(netlist):
    found = []
    for name, cell in netlist.cells.items():
        if cell["type"] == "sg13g2_slgcp_1":
            found.append((name, cell["connections"]["GCLK"][0], cell["connections"]["CLK"][0]))
    return found


def rams(netlist):
    found = []
    for name, cell in netlist.cells.items():
        if cell["type"] in MACROS:
            found.append((name, cell["type"], cell["connections"]))
    return found


def root_clock(netlist, bit, gate_outputs):
    chain = []
    while bit in gate_outputs:
        chain.append(gate_outputs[bit][0])
        bit = gate_outputs[bit][1]
    return netlist.public(bit) or "(internal)", chain


def write_probe(netlist, conditions, gate_list, ram_list, build):
    clock_list = []
    clock_index = {}

    def clock_slot(bit, edge):
        if (bit, edge) not in clock_index:
            clock_index[(bit, edge)] = len(clock_list)
            clock_list.append((bit, edge))
        return clock_index[(bit, edge)]

    loads_by_clock = collections.defaultdict(list)
    for number, (clock, edge, enable, reset) in enumerate(conditions):
        slot = clock_slot(clock, edge)
        terms = []
        if enable:
            terms.append(("" if enable[1] else "!") + netlist.verilog([enable[0]]))
        if reset:
            terms.append(("" if reset[1] else "!") + netlist.verilog([reset[0]]))
        condition = " || ".join(f"({term})" for term in terms) if terms else "1'b1"
        loads_by_clock[slot].append((number, condition))
    for name, output, source in gate_list:
        clock_slot(output, "posedge")
    for clock in CLOCKS:
        clock_slot(netlist.port(clock), "posedge")
    for name, kind, connections in ram_list:
        clock_slot(connections["A_CLK"][0], "posedge")

    lines = [
        "  // activity probes",
        "  real probe_from = 0.0, probe_to = 1.0e30;",
        "  initial begin",
        "    void'($value$plusargs(\"probe_from_ns=%f\", probe_from));",
        "    void'($value$plusargs(\"probe_to_ns=%f\", probe_to));",
        "  end",
        "  function automatic bit probe_in();",
        "    return $realtime > probe_from && $realtime <= probe_to;",
        "  endfunction",
        f"  longint probe_edges [0:{len(clock_list) - 1}];",
        f"  longint probe_loads [0:{max(len(conditions), 1) - 1}];",
        f"  longint probe_ram [0:{max(len(ram_list), 1) * RAM_FIELDS - 1}];",
        "  initial begin",
        "    foreach (probe_edges[i]) probe_edges[i] = 0;",
        "    foreach (probe_loads[i]) probe_loads[i] = 0;",
        "    foreach (probe_ram[i]) probe_ram[i] = 0;",
        "  end",
    ]
    for slot, (bit, edge) in enumerate(clock_list):
        lines.append(f"  always @({edge} {netlist.verilog([bit])}) if (probe_in()) begin")
        lines.append(f"    probe_edges[{slot}] <= probe_edges[{slot}] + 1;")
        for number, condition in loads_by_clock.get(slot, []):
            lines.append(f"    if ({condition}) probe_loads[{number}] <= probe_loads[{number}] + 1;")
        lines.append("  end")

    # A read repeats when the previous access of the macro read the same
    # address, whatever the number of idle cycles between them.
    for number, (name, kind, connections) in enumerate(ram_list):
        base = number * RAM_FIELDS
        clock = netlist.verilog(connections["A_CLK"])
        select = netlist.verilog(connections["A_MEN"])
        write = netlist.verilog(connections["A_WEN"])
        address = netlist.verilog(connections["A_ADDR"])
        width = len(connections["A_ADDR"])
        lines += [
            f"  logic [{width - 1}:0] probe_last_address_{number} = '0;",
            f"  logic probe_last_read_{number} = 1'b0, probe_previous_read_{number} = 1'b0, probe_last_valid_{number} = 1'b0;",
            f"  always @(posedge {clock}) begin",
            f"    if (probe_in()) begin",
            f"      probe_ram[{base}] <= probe_ram[{base}] + 1;",
            f"      if ({select}) probe_ram[{base + 1}] <= probe_ram[{base + 1}] + 1;",
            f"      if ({select} && {write}) probe_ram[{base + 2}] <= probe_ram[{base + 2}] + 1;",
            f"      if ({select} && !{write}) probe_ram[{base + 3}] <= probe_ram[{base + 3}] + 1;",
            f"      if ({select} && !{write} && probe_last_read_{number} && {address} == probe_last_address_{number})",
            f"        probe_ram[{base + 4}] <= probe_ram[{base + 4}] + 1;",
            f"      if ({select} && !{write} && probe_previous_read_{number} && {address} == probe_last_address_{number})",
            f"        probe_ram[{base + 5}] <= probe_ram[{base + 5}] + 1;",
            f"      if ({select} && probe_last_valid_{number} && {address} == probe_last_address_{number})",
            f"        probe_ram[{base + 6}] <= probe_ram[{base + 6}] + 1;",
            f"    end",
            f"    probe_previous_read_{number} <= {select} && !{write};",
            f"    if ({select}) begin",
            f"      probe_last_valid_{number} <= 1'b1;",
            f"      probe_last_read_{number} <= !{write};",
            f"      probe_last_address_{number} <= {address};",
            f"    end",
            f"  end",
        ]

    lines += [
        "  final begin",
        "    automatic string probe_path;",
        "    automatic int probe_file;",
        "    if ($value$plusargs(\"probe_counts=%s\", probe_path)) begin",
        "      probe_file = $fopen(probe_path, \"w\");",
        "      $fwrite(probe_file, \"time %0.3f\\n\", $realtime);",
        "      foreach (probe_edges[i]) $fwrite(probe_file, \"edges %0d %0d\\n\", i, probe_edges[i]);",
        "      foreach (probe_loads[i]) $fwrite(probe_file, \"loads %0d %0d\\n\", i, probe_loads[i]);",
        "      foreach (probe_ram[i]) $fwrite(probe_file, \"ram %0d %0d\\n\", i, probe_ram[i]);",
        "      $fclose(probe_file);",
        "    end",
        "  end",
    ]

    with open(os.path.join(build, "netlist.v")) as source:
        text = source.read()
    start = text.index("module porthole_rx(")
    end = text.index("\nendmodule", start)
    probed = "`timescale 1ns/1ps\n" + text[:end] + "\n" + "\n".join(lines) + text[end:]
    with open(os.path.join(build, "probed.v"), "w") as out:
        out.write(probed)
    return clock_list


# Bench runs

def bench(build, name, design_files, plusargs):
    folder = os.path.join(build, name)
    os.makedirs(folder, exist_ok=True)
    benches = sorted(glob.glob(os.path.join(ROOT, "tb", "*.sv")))
    command = [
        "verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
        "--Mdir", os.path.join(folder, "obj"), "--cc", "--main", "--exe", "--prefix", "Vbench",
        "--top-module", "porthole_rx_tb", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
        "--output-groups", str(THREADS), "--output-split-cfuncs", "1000",
        f"-I{ROOT}/tb", f"-I{ROOT}/rtl", f"-I{ROOT}",
    ] + design_files + benches
    run(command, os.path.join(folder, "build.log"))
    run(["make", "-s", "-C", "obj", "-f", "Vbench.mk", f"-j{THREADS}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"],
        os.path.join(folder, "compile.log"), cwd=folder)
    log = os.path.join(folder, "run.log")
    run([os.path.join(folder, "obj", "bench"), "+verilator+seed+1", "+test=workload", "+period_ns=7.143"]
        + plusargs, log)
    figures = {}
    text = open(log).read()
    if "BENCH PASS" not in text:
        sys.exit(f"bench failed, see {log}")
    for match in re.finditer(r"^FIGURE (\w+) (\S+)", text, re.M):
        figures[match.group(1)] = float(match.group(2))
    return figures


# Tables

def bit_range(name, indices):
    if None in indices:
        return name
    low, high = min(indices), max(indices)
    if high - low + 1 == len(indices):
        return name if high == low == 0 and len(indices) == 1 else f"{name}[{high}:{low}]"
    return f"{name}[{len(indices)} bits of {high}:{low}]"


def report(netlist, groups, gate_list, ram_list, clock_list, counts_path, figures, out_folder):
    edges, loads, ram = {}, {}, {}
    for line in open(counts_path):
        kind, *values = line.split()
        if kind == "edges":
            edges[int(values[0])] = int(values[1])
        elif kind == "loads":
            loads[int(values[0])] = int(values[1])
        elif kind == "ram":
            ram[int(values[0])] = int(values[1])

    slot = {bit_edge: index for index, bit_edge in enumerate(clock_list)}
    port_bit = {clock: netlist.port(clock) for clock in CLOCKS}
    dsp_cycles = edges[slot[(port_bit["clk_dsp"], "posedge")]]
    root_edges = {clock: edges[slot[(port_bit[clock], "posedge")]] for clock in CLOCKS}
    gate_outputs = {output: (name, source) for name, output, source in gate_list}

    def clock_text(bit):
        root, chain = root_clock(netlist, bit, gate_outputs)
        return root, (" via " + " < ".join(chain) if chain else "")

    def fraction(count, total):
        return "missing" if count is None or not total else f"{count / total:.4f}"

    rows = []
    for number, (key, group) in enumerate(groups.items()):
        path, clock, edge, enable, reset = key
        root, via = clock_text(clock)
        count = loads.get(group["condition"])
        if enable is None:
            signal = "(none, loads every edge)"
        else:
            signal = ("" if enable[1] else "!") + netlist.describe(enable[0], path)
            if reset:
                signal += " | sync reset " + ("" if reset[1] else "!") + netlist.describe(reset[0], path)
        registers = ", ".join(bit_range(name, indices) for name, indices in sorted(group["registers"].items()))
        own = root_edges.get(root)
        rows.append({
            "unit": unit_of(path), "instance": path or "porthole_rx", "enable": signal,
            "clock": root + via + ("" if edge == "posedge" else " (falling)"),
            "bits": group["bits"], "registers": registers, "cells": "+".join(sorted(group["types"])),
            "enable_net": netlist.names[enable[0]][0][1] if enable and isinstance(enable[0], int) else "",
            "loads": count, "clock_edges": edges.get(slot[(clock, edge)]),
            "per_dsp": fraction(count, dsp_cycles),
            "per_root": fraction(count, own),
        })
    rows.sort(key=lambda row: (row["unit"], row["instance"], -row["bits"]))
    header = ["unit", "instance", "enable", "enable_net", "clock", "bits", "loads", "load_fraction_clk_dsp",
              "load_fraction_own_root_clock", "gated_clock_edges", "cell_types", "registers"]
    with open(os.path.join(out_folder, "activity.tsv"), "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(str(value) for value in [
                row["unit"], row["instance"], row["enable"], row["enable_net"], row["clock"], row["bits"],
                "missing" if row["loads"] is None else row["loads"], row["per_dsp"], row["per_root"],
                row["clock_edges"], row["cells"], row["registers"]]) + "\n")

    with open(os.path.join(out_folder, "window.tsv"), "w") as out:
        out.write("from_ns\tto_ns\t" + "\t".join(f"{clock}_edges" for clock in CLOCKS) + "\n")
        out.write(f"{figures['stream_start_ns']:.0f}\t{figures['stream_end_ns']:.0f}\t"
                  + "\t".join(str(root_edges[clock]) for clock in CLOCKS) + "\n")

    # unit totals, weighted by bits
    units = collections.OrderedDict()
    for row in sorted(rows, key=lambda row: row["unit"]):
        unit = units.setdefault(row["unit"], {"bits": 0, "weighted": 0.0, "missing": 0, "clocks": set()})
        unit["bits"] += row["bits"]
        unit["clocks"].add(row["clock"].split(" ")[0])
        if row["per_dsp"] == "missing":
            unit["missing"] += row["bits"]
        else:
            unit["weighted"] += row["bits"] * float(row["per_dsp"])
    with open(os.path.join(out_folder, "units.tsv"), "w") as out:
        out.write("unit\tclocks\tbits\tmean_load_fraction_clk_dsp\tbits_missing\n")
        for name, unit in units.items():
            measured = unit["bits"] - unit["missing"]
            mean = f"{unit['weighted'] / measured:.4f}" if measured else "missing"
            out.write(f"{name}\t{','.join(sorted(unit['clocks']))}\t{unit['bits']}\t{mean}\t{unit['missing']}\n")

    with open(os.path.join(out_folder, "gates.tsv"), "w") as out:
        out.write("unit\tgate\troot_clock\topen_edges\topen_fraction_of_root_clock\topen_fraction_clk_dsp\n")
        for name, output, source in sorted(gate_list):
            root, via = clock_text(output)
            count = edges.get(slot[(output, "posedge")])
            path = name.rsplit(".u_gate", 1)[0] if name.endswith(".u_gate") else name
            out.write(f"{unit_of(path)}\t{name}\t{root}{via}\t{count}\t{fraction(count, root_edges.get(root))}"
                      f"\t{fraction(count, dsp_cycles)}\n")

    with open(os.path.join(out_folder, "sram.tsv"), "w") as out:
        out.write("sram\tmacro\tclock\tclock_edges\tselect\twrite\tread\tselect_fraction\twrite_fraction"
                  "\tread_fraction\tselect_fraction_clk_dsp\trepeated_reads\trepeated_reads_back_to_back"
                  "\tsame_address_as_previous_access\n")
        for number, (name, kind, connections) in enumerate(ram_list):
            values = [ram.get(number * RAM_FIELDS + field) for field in range(RAM_FIELDS)]
            root, via = clock_text(connections["A_CLK"][0])
            cycles = values[0]
            out.write("\t".join(str(v) for v in [
                name.rsplit(".u_macro", 1)[0].replace(".g_256x16", "").replace(".g_256x48", "")
                .replace(".g_64x64", "").replace(".g_256x64", ""), kind, root + via, cycles,
                values[1], values[2], values[3], fraction(values[1], cycles), fraction(values[2], cycles),
                fraction(values[3], cycles), fraction(values[1], dsp_cycles), values[4], values[5],
                values[6]]) + "\n")
    return dsp_cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build/register_activity",
                        help="build folder (default: build/register_activity)")
    parser.add_argument("--out", help="folder of the tables (default: the build folder)")
    parser.add_argument("--skip-rtl", action="store_true", help="reuse the RTL run's window")
    parser.add_argument("--report-only", action="store_true", help="tables from the last netlist run")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    out_folder = os.path.abspath(args.out or build)
    os.makedirs(build, exist_ok=True)
    os.makedirs(out_folder, exist_ok=True)
    models = os.path.join(build, "models.sv")
    write_models(models)

    # window from the RTL run
    window_file = os.path.join(build, "window.json")
    if (args.skip_rtl or args.report_only) and os.path.exists(window_file):
        figures = json.load(open(window_file))
    else:
        rtl = sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv")))
        figures = bench(build, "rtl", [models] + rtl, [])
        json.dump(figures, open(window_file, "w"))

    # netlist with probes
    if not args.report_only:
        synthesize(build)
    netlist = Netlist(build)
    groups, conditions = collect(netlist)
    gate_list = gates(netlist)
    ram_list = rams(netlist)
    clock_list = write_probe(netlist, conditions, gate_list, ram_list, build)
    counts = os.path.join(build, "counts.txt")
    if not args.report_only:
        netlist_figures = bench(build, "netlist", [models, os.path.join(build, "probed.v")], [
            f"+probe_from_ns={figures['stream_start_ns']}", f"+probe_to_ns={figures['stream_end_ns']}",
            f"+probe_counts={counts}"])
        for name in ("stream_start_ns", "stream_end_ns", "frame_cycles", "cycles"):
            if netlist_figures.get(name) != figures.get(name):
                sys.exit(f"netlist run differs from the RTL run in {name}:"
                         f" {netlist_figures.get(name)} against {figures.get(name)}")

    dsp_cycles = report(netlist, groups, gate_list, ram_list, clock_list, counts, figures, out_folder)
    print(f"window {figures['stream_start_ns']:.0f} to {figures['stream_end_ns']:.0f} ns,"
          f" {dsp_cycles} clk_dsp cycles, {len(groups)} groups, {len(gate_list)} gates, {len(ram_list)} SRAMs")


if __name__ == "__main__":
    main()
