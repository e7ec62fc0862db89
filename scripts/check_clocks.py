#!/usr/bin/env python3
"""Clock insertion delay, skew and reset release on a porthole_rx database."""

import argparse
import ast
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
MODES = {"func": "constraints/porthole_rx_func.sdc", "shift": "constraints/porthole_rx_shift.sdc"}
CORNERS = ["slow", "fast"]
RESETS = ["rst_dsp_n", "rst_adc_n", "rst_sys_n", "rst_ring_n"]


def tcl_list(text):
    """Split one line of Tcl list output into words (braces group)"""
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char == " " and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def number(text):
    try:
        return float(ast.literal_eval(text))
    except (ValueError, SyntaxError):
        return float(text)


def session(args, mode, corner, synchronizers=""):
    result = os.path.join(args.work, f"{mode}_{corner}.txt")
    log = os.path.join(args.work, f"{mode}_{corner}.log")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ)
    environment.update({
        "CLOCKS_DB": args.db,
        "CLOCKS_MODE": mode,
        "CLOCKS_CORNER": corner,
        "CLOCKS_SDC": args.modes[mode],
        "CLOCKS_SPEF": args.spef or "",
        "CLOCKS_RESULT": result,
        "CLOCKS_TREE_FANOUT": str(args.tree_fanout),
        "CLOCKS_RESETS": " ".join(RESETS),
        "CLOCKS_SYNCHRONIZERS": synchronizers,
    })
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.pop("PRX_DSP_PERIOD_NS", None)
    if args.period:
        environment["PRX_DSP_PERIOD_NS"] = str(args.period)
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 os.path.join(HERE, "check_clocks.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    lines = []
    if os.path.exists(result):
        with open(result) as handle:
            lines = [tcl_list(line.strip()) for line in handle if line.strip()]
    if status != 0 or not lines or lines[-1] != ["done"]:
        with open(log) as handle:
            tail = handle.read().splitlines()[-10:]
        return mode, corner, None, f"openroad stopped (exit {status}), see {log}:\n    " + "\n    ".join(tail)
    return mode, corner, lines, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="database after the clock tree, routed or not")
    parser.add_argument("--spef", help="parasitics to read instead of extracting or estimating them")
    parser.add_argument("--work", default="build/checks/clocks")
    parser.add_argument("--max-insertion", type=float, default=2.7, help="ns, every clock")
    parser.add_argument("--max-skew-dsp", type=float, default=0.6, help="ns, clk_dsp")
    parser.add_argument("--max-skew", type=float, default=0.8, help="ns, the other clocks")
    parser.add_argument("--tree-fanout", type=int, default=64,
                        help="most clock pins on one net that still counts as a built tree")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode to use instead of the project's")
    parser.add_argument("--dry-run", action="store_true",
                        help="report without judging, also before the tree")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--macros-in-skew", nargs="*", default=[], metavar="CLOCK",
                        help="clocks whose SRAM clock pins count in their skew (row 'both')")
    parser.add_argument("--period", type=float,
                        help="clk_dsp period in ns for the SDC (PRX_DSP_PERIOD_NS; its default when absent)")
    args = parser.parse_args()

    failures = []
    args.modes = dict(MODES)
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        if mode not in MODES or not os.path.isfile(path):
            print(f"clocks: FAIL --sdc {entry} names no mode or no file")
            print("CLOCKS FAIL")
            return 1
        args.modes[mode] = path
        print(f"clocks: {mode} constraints from {path}")
    if not os.path.isfile(args.db):
        print(f"clocks: FAIL database {args.db} does not exist")
        print("CLOCKS FAIL")
        return 1
    if args.spef and not os.path.isfile(args.spef):
        print(f"clocks: FAIL parasitics {args.spef} do not exist")
        print("CLOCKS FAIL")
        return 1
    os.makedirs(args.work, exist_ok=True)
    print(f"clocks: database {args.db}")

    # The flow writes its extraction beside the final database.
    beside = os.path.splitext(args.db)[0] + ".spef"
    if not args.spef and os.path.isfile(beside):
        args.spef = beside

    # Shift mode bypasses the synchronizers, so function mode finds them first.
    with ThreadPoolExecutor(max_workers=min(args.jobs, len(CORNERS))) as pool:
        outcomes = list(pool.map(lambda corner: session(args, "func", corner), CORNERS))
    found = {}
    for mode, corner, lines, error in outcomes:
        if not error:
            found[corner] = [words[1] for words in lines if words[0] == "synchronizers"][:1]
    handed = found.get("slow") or found.get("fast") or [""]
    if len(set(tuple(value) for value in found.values())) > 1:
        failures.append("the slow and fast sessions find different reset synchronizers")
    with ThreadPoolExecutor(max_workers=min(args.jobs, len(CORNERS))) as pool:
        outcomes += list(pool.map(lambda corner: session(args, "shift", corner, handed[0]), CORNERS))

    tree_built = True
    printed_tree = False
    arrivals = []
    synchronizers = []
    releases = []
    for mode, corner, lines, error in outcomes:
        if error:
            failures.append(f"{mode} {corner}: {error}")
            continue
        for words in lines:
            if words[0] == "tree" and not printed_tree:
                printed_tree = True
                tree_built = words[1] == "1"
                print(f"clocks: largest clock net has {words[2]} clock pins ({words[3]})")
                if tree_built:
                    print("clocks: clock tree built, clocks propagated")
                else:
                    print("clocks: no tree yet: the clock tree is not built in this database, so insertion "
                          "delay and skew cannot be judged; clocks stay ideal")
            elif words[0] == "parasitics" and mode == "func" and corner == "slow":
                print(f"clocks: parasitics {words[1]}")
            elif words[0] == "arrivals":
                arrivals.append((mode, corner, words[1:]))
            elif words[0] == "synchronizer" and corner == "slow":
                synchronizers.append(words[1:])
            elif words[0] == "release":
                releases.append((mode, corner, words[1:]))

    # insertion delay and skew
    if tree_built and arrivals:
        print(f"clocks: {'clock':<9}{'mode':<6}{'corner':<7}{'sinks':<9}{'count':>6}"
              f"{'insertion':>10}{'skew':>7}{'limit':>13}")
        macro_rows = {(mode, corner, words[0]): words for mode, corner, words in arrivals
                      if words[1] == "macros" and int(words[2]) > 0}
        rows = []
        for mode, corner, words in arrivals:
            rows.append((mode, corner, words))
            # With --macros-in-skew, a clock's SRAM clock pins are judged with
            # its registers: the spread of both together is its skew.
            key = (mode, corner, words[0])
            if words[1] == "registers" and words[0] in args.macros_in_skew and key in macro_rows \
                    and int(words[2]) > 0:
                macro = macro_rows[key]
                late_min = min(number(words[3]), number(macro[3]))
                late_max = max(number(words[4]), number(macro[4]))
                early_min = min(number(words[5]), number(macro[5]))
                early_max = max(number(words[6]), number(macro[6]))
                latest = words[7] if number(words[4]) >= number(macro[4]) else macro[7]
                earliest = words[8] if number(words[5]) <= number(macro[5]) else macro[8]
                rows.append((mode, corner, [words[0], "both", str(int(words[2]) + int(macro[2])),
                                            str(late_min), str(late_max), str(early_min), str(early_max),
                                            latest, earliest]))
        for mode, corner, words in rows:
            clock, kind, count = words[0], words[1], int(words[2])
            if count == 0:
                if kind == "registers":
                    failures.append(f"{clock} {mode} {corner}: no register is clocked")
                continue
            late_min, late_max, early_min, early_max = (number(word) for word in words[3:7])
            insertion = late_max
            skew = max(late_max - late_min, early_max - early_min)
            limit = args.max_skew_dsp if clock == "clk_dsp" else args.max_skew
            judged = kind in ("registers", "both")
            limits = f"{args.max_insertion:.2f}/{limit:.2f}" if judged else "reported"
            print(f"clocks: {clock:<9}{mode:<6}{corner:<7}{kind:<9}{count:>6}{insertion:>10.3f}"
                  f"{skew:>7.3f}{limits:>13}")
            if judged and insertion > args.max_insertion:
                failures.append(f"{clock} {mode} {corner}: insertion delay {insertion:.3f} ns over "
                                f"{args.max_insertion} ns at {words[7]}")
            if judged and skew > limit:
                failures.append(f"{clock} {mode} {corner}: skew {skew:.3f} ns over {limit} ns "
                                f"(latest {words[7]}, earliest {words[8]})")
        print("clocks: insertion is the latest late arrival at a clock pin; skew is the larger spread "
              "of the late or of the early arrivals, each with the SDC's derates")
    elif not tree_built:
        failures.append("no tree yet: insertion delay and skew need the clock tree")

    # reset release
    for port, last, stages in synchronizers:
        if tcl_list(last):
            print(f"clocks: {port} synchronizer {', '.join(reversed(tcl_list(stages)))}; "
                  f"release from {', '.join(tcl_list(last))}")
        else:
            failures.append(f"no reset synchronizer found for {port}")
    rows = []
    for mode, corner, words in releases:
        rows.append({
            "port": words[0], "mode": mode, "corner": corner, "domain": " ".join(tcl_list(words[1])),
            "source": words[2], "count": int(words[3]), "tied": int(words[4]), "reached": int(words[5]),
            "recovery": number(words[6]), "recovery_pin": words[7], "window": number(words[8]),
            "period": number(words[9]), "removed": int(words[10]), "removal": number(words[11]),
            "removal_pin": words[12], "missed": tcl_list(words[13]), "missed_count": int(words[14]),
        })
    if rows:
        print(f"clocks: {'reset':<11}{'clock':<9}{'mode':<6}{'corner':<7}{'reached':>13}{'tied':>6}"
              f"{'recovery':>10}{'window':>8}{'period':>8}{'removal':>10}")
    for row in rows:
        recovery = f"{row['recovery']:.3f}" if row["reached"] else "-"
        removal = f"{row['removal']:.3f}" if row["removed"] else "not timed"
        reached = f"{row['reached']} of {row['count']}"
        print(f"clocks: {row['port']:<11}{row['domain'] or '-':<9}{row['mode']:<6}{row['corner']:<7}"
              f"{reached:>13}{row['tied']:>6}{recovery:>10}{row['window']:>8.3f}{row['period']:>8.3f}"
              f"{removal:>10}")
    # worst pins, recovery at the slow corner and removal at the fast one
    for row in rows:
        if row["corner"] != "slow" or not row["reached"]:
            continue
        text = f"recovery {row['recovery']:.3f} ns at {row['recovery_pin']} (slow)"
        for other in rows:
            if (other["port"], other["mode"], other["corner"]) == (row["port"], row["mode"], "fast") \
                    and other["removed"]:
                text += f", removal {other['removal']:.3f} ns at {other['removal_pin']} (fast)"
        print(f"clocks: {row['port']} {row['mode']}: {text}")
    if rows:
        clocks = "propagated" if tree_built else "ideal"
        print(f"clocks: reached counts the reset pins that the release meets by recovery, from the "
              f"synchronizer in func and from the port in shift; recovery and removal are the worst "
              f"slacks in ns ({clocks} clocks); window is the latest capture edge after the release, "
              f"or the reset ports' max delay in shift")
        print("clocks: removal is not timed in shift, where the constraints cut hold from the reset ports")

    for row in rows:
        label = f"{row['port']} {row['mode']} {row['corner']}"
        domain, count, removed = row["domain"], row["count"], row["removed"]
        if not domain:
            failures.append(f"{label}: no domain, since no synchronizer of {row['port']} is clocked")
            continue
        if count == 0:
            failures.append(f"{label}: no {domain} flop with a reset pin found")
        if row["missed_count"]:
            failures.append(f"{label}: {row['missed_count']} of {count} {domain} reset pins are not reached "
                            f"from {row['source']} ({', '.join(row['missed'])})")
        if row["reached"] and row["recovery"] < 0:
            failures.append(f"{label}: recovery misses by {-row['recovery']:.3f} ns at {row['recovery_pin']}")
        if row["reached"] and row["window"] > row["period"] + 1e-6:
            failures.append(f"{label}: recovery is checked {row['window']:.3f} ns after the release, more "
                            f"than one {domain} period of {row['period']:.3f} ns")
        # Shift mode cuts hold from the reset ports, so no removal is timed there.
        if row["mode"] == "func" and removed != count:
            failures.append(f"{label}: removal is timed at {removed} of {count} {domain} reset pins")
        if row["mode"] == "shift" and removed:
            failures.append(f"{label}: removal is timed at {removed} of {count} {domain} reset pins, "
                            f"where the constraints cut it")
        if removed and row["removal"] < 0:
            failures.append(f"{label}: removal misses by {-row['removal']:.3f} ns at {row['removal_pin']}")
    for port in RESETS:
        if port not in {row["port"] for row in rows}:
            failures.append(f"{port}: no release was measured")

    for failure in failures:
        print(f"clocks: FAIL {failure}")
    if args.dry_run:
        print(f"CLOCKS DRY RUN ({len(failures)} findings, not judged)")
        return 0
    print("CLOCKS FAIL" if failures else "CLOCKS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
