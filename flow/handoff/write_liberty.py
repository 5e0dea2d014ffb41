#!/usr/bin/env python3
"""Hand-off timing models of mud, from the port figures of
flow/handoff/timing_model.tcl.

    write_liberty.py TABLE CORNER LIBERTY... EARLY LATE

TABLE is the characterization's table for one corner, LIBERTY the cell
libraries of that corner (for the loads' pin capacitances). Two models are
written: EARLY with the earliest clock-to-output paths, for hold, and LATE
with the latest, for setup. Both carry the same setup and hold checks at the
inputs. The figures carry the block's on-chip variation, so the top times the
models without a derate of its own.

Each figure is taken from the flat block's slack at a port whose budget is 0:
  setup at an input: period + earliest clock arrival at the pin - setup slack,
    or the bound of a set_max_delay -ignore_clock_latency in place of the two
  hold at an input: - latest clock arrival at the pin - hold slack
  late clock to output: period - setup slack - latest clock arrival at the pin
  early clock to output: hold slack - earliest clock arrival at the pin
"""
import gzip
import re
import sys
from collections import defaultdict

table_path, corner = sys.argv[1], sys.argv[2]
libraries = sys.argv[3:-2]
early_path, late_path = sys.argv[-2], sys.argv[-1]


def fail(text):
    sys.exit(f"write_liberty: {text}")


def number(text, what):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{what}: '{text}' is not a number")


# the characterization's table
clocks = {}
insertion = {}
inputs = defaultdict(dict)
outputs = defaultdict(dict)
input_clock = {}
output_clock = {}
nets = {}
bounds = {}
held = []
area = None
for line_number, line in enumerate(open(table_path), 1):
    if line.startswith("#") or not line.strip():
        continue
    words = line.rstrip("\n").split("\t")
    kind = words[0]
    where = f"{table_path} line {line_number}"
    if kind == "clock" and len(words) == 9:
        name, port = words[1], words[2]
        rise_min, rise_max = number(words[5], where), number(words[6], where)
        clocks[name] = {"port": port, "period": number(words[3], where), "mean": number(words[4], where),
                        "min": rise_min, "max": rise_max}
    elif kind == "uncertainty" and len(words) == 4:
        pass
    elif kind == "insertion" and len(words) == 5:
        insertion[words[1], words[2], words[3]] = number(words[4], where)
    elif kind in ("budget", "driver") and len(words) >= 3:
        pass
    elif kind == "load" and len(words) == 2:
        pass
    elif kind == "area" and len(words) == 2:
        area = number(words[1], where)
    elif kind == "held" and len(words) == 2:
        held.append(words[1])
    elif kind == "bound" and len(words) == 3:
        bounds[words[1]] = number(words[2], where)
    elif kind == "net" and len(words) >= 3:
        nets[words[1]] = (number(words[2], where), words[3:])
    elif kind == "input" and len(words) == 8:
        name, clock, slew = words[1], words[2], number(words[3], where)
        input_clock[name] = clock
        inputs[name][slew] = [number(word, where) for word in words[4:8]]
    elif kind == "output" and len(words) == 12:
        name, clock, load = words[1], words[2], number(words[3], where)
        output_clock[name] = clock
        outputs[name][load] = [number(word, where) for word in words[4:12]]
    else:
        fail(f"{where} is not understood: {line.strip()}")
if not clocks or not inputs or not outputs or area is None:
    fail(f"{table_path} has no clocks, inputs, outputs or area")
for name in list(input_clock) + list(output_clock):
    if (input_clock.get(name) or output_clock.get(name)) not in clocks:
        fail(f"port {name} is timed against an unknown clock")

# pin capacitance ranges of the loads, from the cell libraries
wanted = defaultdict(set)
for wire, loads in nets.values():
    for load in loads:
        cell, pin = load.split("/")
        wanted[cell].add(pin)
ranges = {}
for library in libraries:
    opener = gzip.open if library.endswith(".gz") else open
    cell = pin = None
    with opener(library, "rt") as text:
        for line in text:
            match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell in wanted and pin in wanted[cell]:
                match = re.match(r"\s*(rise|fall)_capacitance_range\s*\(\s*([-0-9.e]+)\s*,\s*([-0-9.e]+)\s*\)", line)
                if match:
                    ranges[cell, pin, match.group(1)] = (float(match.group(2)), float(match.group(3)))
                    continue
                match = re.match(r"\s*(rise|fall)_capacitance\s*:\s*([-0-9.e]+)", line)
                if match:
                    ranges.setdefault((cell, pin, match.group(1)), (float(match.group(2)),) * 2)
# the top's driver sees the pin as one capacitance, where the block has a
# resistive net whose effective capacitance lies between its loads' alone and
# its loads' and wire's together. The range runs from the first (the smaller
# of each load's own range), which the top uses for early paths, to the second
# (the larger), used for late ones, so that the top's driver is never slower
# on an early path, or faster on a late one, than in the flat block.
capacitance = {}
for name, (wire, loads) in nets.items():
    total = {}
    for edge in ("rise", "fall"):
        low, high = 0.0, wire
        for load in loads:
            cell, pin = load.split("/")
            if (cell, pin, edge) not in ranges:
                fail(f"no {edge} capacitance of {cell}/{pin} in the {corner} libraries")
            low += ranges[cell, pin, edge][0]
            high += ranges[cell, pin, edge][1]
        total[edge] = (low, high)
    capacitance[name] = total
for name in inputs:
    if name not in capacitance:
        fail(f"input {name} has no net in the table")


def bit_sort(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), -int(match.group(2))) if match else (name, 0)


def values(numbers):
    return ", ".join(f"{value:.3f}" for value in numbers)


def fmt(value):
    return f"{value:.4f}"


# figures
setup, hold = {}, {}
for name, by_slew in inputs.items():
    clock = clocks[input_clock[name]]
    slews = sorted(by_slew)
    for edge, (s_index, h_index) in (("rise", (0, 2)), ("fall", (1, 3))):
        slacks = [by_slew[slew][s_index] for slew in slews]
        if all(slack is not None for slack in slacks):
            if name in bounds:
                setup[name, edge] = [bounds[name] - slack for slack in slacks]
            else:
                setup[name, edge] = [clock["period"] + clock["min"] - slack for slack in slacks]
        elif any(slack is not None for slack in slacks):
            fail(f"input {name} has a {edge} setup figure at some slews only")
        slacks = [by_slew[slew][h_index] for slew in slews]
        if all(slack is not None for slack in slacks):
            hold[name, edge] = [-clock["max"] - slack for slack in slacks]
        elif any(slack is not None for slack in slacks):
            fail(f"input {name} has a {edge} hold figure at some slews only")
late, early = {}, {}
for name, by_load in outputs.items():
    clock = clocks[output_clock[name]]
    loads = sorted(by_load)
    for edge, index in (("rise", 0), ("fall", 1)):
        rows = [by_load[load] for load in loads]
        if all(row[index] is not None and row[4 + index] is not None for row in rows):
            late[name, edge] = ([clock["period"] - row[index] - clock["max"] for row in rows],
                                [row[4 + index] for row in rows])
        elif any(row[index] is not None for row in rows):
            fail(f"output {name} has a late {edge} figure at some loads only")
        if all(row[2 + index] is not None and row[6 + index] is not None for row in rows):
            early[name, edge] = ([row[2 + index] - clock["min"] for row in rows], [row[6 + index] for row in rows])
        elif any(row[2 + index] is not None for row in rows):
            fail(f"output {name} has an early {edge} figure at some loads only")
        if (name, edge) in late and (name, edge) in early:
            if any(e > l for e, l in zip(early[name, edge][0], late[name, edge][0])):
                fail(f"output {name}: the earliest {edge} path is later than the latest")

input_slews = sorted({slew for by_slew in inputs.values() for slew in by_slew})
output_loads = sorted({load for by_load in outputs.values() for load in by_load})
if any(sorted(by_slew) != input_slews for by_slew in inputs.values()):
    fail("the inputs were not characterized at the same slews")
if any(sorted(by_load) != output_loads for by_load in outputs.values()):
    fail("the outputs were not characterized at the same loads")


def write(path, library_name, arcs, label):
    lines = [
        f"/* {library_name}: timing model of mud at {corner.upper()}, {label} clock-to-output paths.",
        "   Written by flow/handoff/write_liberty.py from the port figures of",
        "   flow/handoff/timing_model.tcl: flat timing of the final netlist and its",
        "   parasitics with the block's on-chip variation (5% on cells and wires, 10%",
        "   on the SRAMs) and clock reconvergence pessimism removal. The figures carry",
        "   that variation: time the model with a derate of 1. Read it for",
        "   " + ("min (hold) analysis" if label == "earliest" else "max (setup) analysis")
        + ", and its twin for the other. */",
        f"library ({library_name}) {{",
        "  delay_model : table_lookup;",
        "  capacitive_load_unit (1,fF);",
        "  leakage_power_unit : 1pW;",
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  time_unit : "1ps";',
        '  voltage_unit : "1v";',
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1.0;",
        "  nom_process : 1.0;",
        "  nom_temperature : " + ("100" if corner == "ss" else "0") + ";",
        "  nom_voltage : " + ("0.63" if corner == "ss" else "0.77") + ";",
        "  lu_table_template (data_slew) {",
        "    variable_1 : constrained_pin_transition;",
        f'    index_1 ("{values(input_slews)}");',
        "  }",
        "  lu_table_template (output_load) {",
        "    variable_1 : total_output_net_capacitance;",
        f'    index_1 ("{values(output_loads)}");',
        "  }",
    ]
    ports = list(inputs) + list(outputs) + [clock["port"] for clock in clocks.values()]
    ports += [name for name in nets if name not in ports]
    buses = defaultdict(list)
    singles = []
    for name in sorted(ports, key=bit_sort):
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            singles.append(name)
    for bus, bits in sorted(buses.items()):
        if sorted(bits) != list(range(len(bits))):
            fail(f"bus {bus} has gaps")
        lines += [f"  type ({bus}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {len(bits)};", f"    bit_from : {len(bits) - 1};", "    bit_to : 0;", "  }"]
    lines += ["  cell (mud) {", f"    area : {area:.3f};", "    is_macro_cell : true;", "    dont_touch : true;", "    dont_use : true;"]

    def pin_lines(name, indent):
        pad = " " * indent
        out = [f'{pad}pin ("{name}") {{']
        clock = next((c for c in clocks.values() if c["port"] == name), None)
        direction = "output" if name in outputs else "input"
        out.append(f"{pad}  direction : {direction};")
        if direction == "input":
            caps = capacitance[name]
            out.append(f"{pad}  capacitance : {fmt(max(caps['rise'][1], caps['fall'][1]))};")
            out.append(f"{pad}  rise_capacitance_range ({fmt(caps['rise'][0])}, {fmt(caps['rise'][1])});")
            out.append(f"{pad}  fall_capacitance_range ({fmt(caps['fall'][0])}, {fmt(caps['fall'][1])});")
        else:
            # the output tables already hold the block's own net
            out.append(f"{pad}  capacitance : 0;")
        if clock:
            clock_name = next(c for c, v in clocks.items() if v is clock)
            out.append(f"{pad}  clock : true;")
            for role, side in (("min_clock_tree_path", "min"), ("max_clock_tree_path", "max")):
                rise = insertion.get((clock_name, "rise", side))
                fall = insertion.get((clock_name, "fall", side))
                if rise is None or fall is None:
                    fail(f"no {side} insertion for clock {clock_name}")
                out += [f"{pad}  timing () {{", f"{pad}    timing_sense : positive_unate;", f"{pad}    timing_type : {role};",
                        f'{pad}    cell_rise (scalar) {{ values ("{rise - clock[side]:.3f}"); }}',
                        f'{pad}    cell_fall (scalar) {{ values ("{fall - clock[side]:.3f}"); }}', f"{pad}  }}"]
        if name in inputs:
            related = clocks[input_clock[name]]["port"]
            for figures, kind in ((setup, "setup_rising"), (hold, "hold_rising")):
                edges = [edge for edge in ("rise", "fall") if (name, edge) in figures]
                if not edges:
                    continue
                out += [f"{pad}  timing () {{", f'{pad}    related_pin : "{related}";', f"{pad}    timing_type : {kind};"]
                for edge in edges:
                    out.append(f'{pad}    {edge}_constraint (data_slew) {{ values ("{values(figures[name, edge])}"); }}')
                out.append(f"{pad}  }}")
        if name in outputs:
            related = clocks[output_clock[name]]["port"]
            edges = [edge for edge in ("rise", "fall") if (name, edge) in arcs]
            if edges:
                out += [f"{pad}  timing () {{", f'{pad}    related_pin : "{related}";', f"{pad}    timing_type : rising_edge;"]
                for edge in edges:
                    delays, slews = arcs[name, edge]
                    out.append(f'{pad}    cell_{edge} (output_load) {{ values ("{values(delays)}"); }}')
                    out.append(f'{pad}    {edge}_transition (output_load) {{ values ("{values(slews)}"); }}')
                out.append(f"{pad}  }}")
        out.append(f"{pad}}}")
        return out

    for name in singles:
        lines += pin_lines(name, 4)
    for bus, bits in sorted(buses.items()):
        direction = "output" if f"{bus}[0]" in outputs else "input"
        lines += [f'    bus ("{bus}") {{', f"      bus_type : {bus};", f"      direction : {direction};"]
        for bit in sorted(bits, reverse=True):
            lines += pin_lines(f"{bus}[{bit}]", 6)
        lines.append("    }")
    lines += ["  }", "}"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


write(early_path, f"mud_{corner}_early", early, "earliest")
write(late_path, f"mud_{corner}_late", late, "latest")
print(f"write_liberty: {early_path} and {late_path}, {len(inputs)} inputs, {len(outputs)} outputs, "
      f"{len(setup)} setup and {len(hold)} hold figures, {len(late)} late and {len(early)} early arcs")
