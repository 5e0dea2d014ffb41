#!/usr/bin/env python3
"""The top timing trial: the worst setup and hold slack of each interface with
the models against the same with the block's netlist and parasitics.

    trial_compare.py TRIAL

TRIAL holds timing_{flat,model}_{ss,ff}.txt from flow/handoff/trial_timing.tcl.
The check fails where the models' worst slack of an interface is more than
1 ps better than the flat block's, or where one view has a figure that the
other lacks.
"""
import sys

trial = sys.argv[1]
LIMIT = 1.0


def read(view, corner):
    path = f"{trial}/timing_{view}_{corner}.txt"
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"trial_compare: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            sys.exit(f"trial_compare: {path} line {number} is not understood: {line}")
        found[words[0], words[1]] = (float(words[2]), words[3])
    if not found:
        sys.exit(f"trial_compare: {path} holds no figure")
    return found


failures = []
print("Top timing trial: worst slack of each interface, in ps")
print(f"{'interface':10} {'corner':6} {'check':5} {'flat':>9} {'models':>9} {'models - flat':>14}  where (flat, models)")
for corner in ("ss", "ff"):
    flat, model = read("flat", corner), read("model", corner)
    for key in sorted(set(flat) | set(model)):
        group, check = key
        if key not in flat or key not in model:
            failures.append(f"{corner}: {group} {check} has a figure in one view only")
            continue
        (a, where), (b, model_where) = flat[key], model[key]
        print(f"{group:10} {corner:6} {check:5} {a:9.1f} {b:9.1f} {b - a:14.1f}  {where}, {model_where}")
        if b - a > LIMIT:
            failures.append(f"{corner}: {group} {check}: models {b:.1f} ps, flat {a:.1f} ps")
print(f"trial_compare: {len(failures)} failures (limit: {LIMIT:.0f} ps of optimism)")
for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)
