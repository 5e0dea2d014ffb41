#!/usr/bin/env python3
"""The hand-off models against the flat block, as a check.

    compare.py REPORTS

REPORTS holds compare_{flat,model}_{ss,ff}.txt from flow/handoff/compare.tcl.
For every signal port, rising and falling data, setup and hold, at SS and FF,
the model's slack less the flat block's is its optimism (positive) or
pessimism (negative). The check fails on any figure that is optimistic by more
than 1 ps, and on any figure that the flat block has and the model lacks. It
reports the worst pessimism and optimism for each interface, and the ports
with the most pessimism for setup at SS.
"""
import sys

reports = sys.argv[1]
LIMIT = 1.0
INTERFACES = [("ltf_", "LTF"), ("trig_", "sideband"), ("est_", "estimates"), ("rpt_", "report"),
              ("apb_", "APB"), ("scan_", "scan"), ("rst_n", "reset"), ("presetn", "reset")]
CHECKS = ["setup_rise", "setup_fall", "hold_rise", "hold_fall"]


def interface(port):
    for prefix, name in INTERFACES:
        if port.startswith(prefix):
            return name
    return None


def read(view, corner):
    path = f"{reports}/compare_{view}_{corner}.txt"
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"compare: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6:
            sys.exit(f"compare: {path} line {number} is not understood: {line}")
        port, direction = words[:2]
        try:
            found[port] = (direction, [None if word == "none" else float(word) for word in words[2:]])
        except ValueError:
            sys.exit(f"compare: {path} line {number} is not understood: {line}")
    if not found:
        sys.exit(f"compare: {path} holds no port")
    return found


failures = []
worst = {}
pessimism_ss_setup = []
counted = 0
for corner in ("ss", "ff"):
    flat, model = read("flat", corner), read("model", corner)
    if set(flat) != set(model):
        failures.append(f"{corner}: the views' ports differ: {sorted(set(flat) ^ set(model))[:5]}")
    for port in sorted(flat):
        if port not in model:
            continue
        group = interface(port)
        direction, flat_slacks = flat[port]
        for check, a, b in zip(CHECKS, flat_slacks, model[port][1]):
            if a is None and b is None:
                continue
            if a is None:
                # the model times what the flat block does not: not optimistic
                continue
            if group is None:
                failures.append(f"{corner}: port {port} belongs to no interface")
                continue
            if b is None:
                failures.append(f"{corner}: {port} {check}: flat {a:.1f} ps, the model has no figure")
                continue
            counted += 1
            difference = b - a
            kind = check.split("_")[0]
            key = (group, corner, kind)
            low, high = worst.get(key, ((0.0, ""), (0.0, "")))
            if difference < low[0]:
                low = (difference, f"{port} {check.split('_')[1]}")
            if difference > high[0]:
                high = (difference, f"{port} {check.split('_')[1]}")
            worst[key] = (low, high)
            if difference > LIMIT:
                failures.append(f"{corner}: {port} {check}: model {b:.1f} ps, flat {a:.1f} ps, optimistic by {difference:.1f} ps")
            if corner == "ss" and kind == "setup":
                pessimism_ss_setup.append((difference, port, check, a, b))

print("Models against the flat block: model slack less flat slack, in ps (negative: pessimistic)")
print(f"{'interface':10} {'corner':6} {'check':5} {'most pessimistic':>17}  {'port':24} {'most optimistic':>16}  port")
for group in dict.fromkeys(name for prefix, name in INTERFACES):
    for corner in ("ss", "ff"):
        for kind in ("setup", "hold"):
            if (group, corner, kind) not in worst:
                print(f"{group:10} {corner:6} {kind:5} {'no figure':>17}")
                continue
            (low, low_port), (high, high_port) = worst[group, corner, kind]
            print(f"{group:10} {corner:6} {kind:5} {low:17.1f}  {low_port:24} {high:16.1f}  {high_port}")
print()
print("Most pessimistic setup figures at SS:")
for difference, port, check, a, b in sorted(pessimism_ss_setup)[:10]:
    print(f"  {port:24} {check:10} flat {a:9.1f} model {b:9.1f} difference {difference:7.1f}")
print()
print(f"compare: {counted} figures, {len(failures)} failures (limit: {LIMIT:.0f} ps of optimism)")
for failure in failures[:50]:
    print(f"FAIL {failure}")
if len(failures) > 50:
    print(f"FAIL ... and {len(failures) - 50} more")
sys.exit(1 if failures else 0)
