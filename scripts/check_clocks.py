#!/usr/bin/env python3
"""Clock insertion delay, skew and clk_dsp reset release on a porthole_rx database."""

import argparse
import ast
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
MODES = {"func": "constraints/porthole_rx_func.sdc", "shift": "constraints/porthole_rx_shift.sdc"}
CORNERS = ["slow", "fast"]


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


def session(args, mode, corner):
    result = os.path.join(args.work, f"{mode}_{corner}.txt")
    log = os.path.join(args.work, f"{mode}_{corner}.log")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ)
    environment.update({
        "CLOCKS_DB": args.db,
        "CLOCKS_MODE": mode,
        "CLOCKS_CORNER": corner,
        "CLOCKS_SDC": MODES[mode],
        "CLOCKS_SPEF": args.spef or "",
        "CLOCKS_RESULT": result,
        "CLOCKS_TREE_FANOUT": str(args.tree_fanout),
        "CLOCKS_RESET_SYNC": args.reset_sync,
    })
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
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
    parser.add_argument("--reset-sync", default="u_clock_reset.u_sync_reset_dsp.stage2*",
                        help="last flop of the clk_dsp reset synchronizer")
    parser.add_argument("--dry-run", action="store_true",
                        help="report without judging, also before the tree")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    failures = []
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

    runs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=min(args.jobs, len(runs))) as pool:
        outcomes = list(pool.map(lambda run: session(args, *run), runs))

    tree_built = True
    printed_tree = False
    arrivals = []
    resets = []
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
            elif words[0] == "reset":
                resets.append((mode, corner, words[1:]))

    # insertion delay and skew
    if tree_built and arrivals:
        print(f"clocks: {'clock':<9}{'mode':<6}{'corner':<7}{'sinks':<9}{'count':>6}"
              f"{'insertion':>10}{'skew':>7}{'limit':>13}")
        for mode, corner, words in arrivals:
            clock, kind, count = words[0], words[1], int(words[2])
            if count == 0:
                if kind == "registers":
                    failures.append(f"{clock} {mode} {corner}: no register is clocked")
                continue
            late_min, late_max, early_min, early_max = (number(word) for word in words[3:7])
            insertion = late_max
            skew = max(late_max - late_min, early_max - early_min)
            limit = args.max_skew_dsp if clock == "clk_dsp" else args.max_skew
            judged = kind == "registers"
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
    for mode, corner, words in resets:
        source, count, tied, reached = words[0], int(words[1]), int(words[2]), int(words[3])
        worst, worst_pin, missed, missed_count = number(words[4]), words[5], words[6], int(words[7])
        clocks = "propagated" if tree_built else "ideal"
        if reached:
            print(f"clocks: reset {mode} {corner}: {reached} of {count} clk_dsp reset pins reached from "
                  f"{source} ({tied} tied high), worst recovery slack {worst:.3f} ns at {worst_pin} "
                  f"({clocks} clocks)")
        else:
            print(f"clocks: reset {mode} {corner}: no clk_dsp reset pin reached from {source}")
        if missed_count:
            failures.append(f"reset {mode} {corner}: {missed_count} of {count} clk_dsp reset pins are not "
                            f"reached from {source} ({', '.join(tcl_list(missed))})")
        if reached and worst < 0:
            failures.append(f"reset {mode} {corner}: recovery misses by {-worst:.3f} ns at {worst_pin}")
        if count == 0:
            failures.append(f"reset {mode} {corner}: no clk_dsp flop with a reset pin found")

    for failure in failures:
        print(f"clocks: FAIL {failure}")
    if args.dry_run:
        print(f"CLOCKS DRY RUN ({len(failures)} findings, not judged)")
        return 0
    print("CLOCKS FAIL" if failures else "CLOCKS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
