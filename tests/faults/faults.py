"""Helpers shared by the planted-fault runs."""

import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPTS = os.path.join(ROOT, "scripts")


def instance_span(text, name):
    """Start and end of one instance statement, found by its name"""
    written = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
    match = re.search(r"^\s*\w+\s+" + re.escape(written) + r"\s*\(", text, flags=re.M)
    if not match:
        raise SystemExit(f"fault: instance {name} not found")
    end = text.index(");", match.end()) + 2
    return match.start(), end


def reconnect(text, name, pin, net):
    """Connect one pin of an instance to another net or constant"""
    start, end = instance_span(text, name)
    body = text[start:end]
    body, count = re.subn(r"\.%s\((?:[^()]*)\)" % pin, lambda match: f".{pin}({net})", body)
    if count != 1:
        raise SystemExit(f"fault: pin {pin} of {name} not found")
    return text[:start] + body + text[end:]


def connection(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\.%s\(([^()]*)\)" % pin, text[start:end])
    if not match:
        raise SystemExit(f"fault: pin {pin} of {name} not found")
    net = match.group(1).strip()
    # an escaped name ends at white space
    return net + " " if net.startswith("\\") else net


def add_wire(text, wire):
    """Declare a new wire right after the module header"""
    header = text.index(");", text.index("module ")) + 2
    return text[:header] + f"\n  wire {wire};\n" + text[header:]


def expect(label, command, failing, message, log):
    """Run a check on a planted input; failing tells whether it must fail"""
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    with open(log) as handle:
        lines = handle.read().splitlines()
    findings = [line for line in lines if " FAIL " in line or line.endswith("FAIL")]
    found = any(message in line for line in lines)
    if failing:
        caught = status != 0 and found
        shown = [line for line in lines if message in line][:1]
        shown += [line for line in findings if line not in shown][:1]
        verdict = "caught" if caught else "MISSED"
    else:
        caught = status == 0 and found
        shown = [line for line in lines if message in line][:1]
        verdict = "passed" if caught else "FAILED"
    print(f"fault {label}: {verdict} (exit {status})")
    for line in shown:
        print(f"    {line}")
    if not caught:
        print(f"    expected '{message}', see {log}")
    return caught


def finish(results):
    missed = [label for label, caught in results if not caught]
    if missed:
        print(f"FAULTS FAIL: {', '.join(missed)}")
        sys.exit(1)
    print(f"FAULTS PASS ({len(results)} runs)")
