#!/usr/bin/env python3
import csv
import sys

tech_lef, block_lef, pin_order, out = sys.argv[1:5]

# the top's grid: the block stands a margin in from the die, on every track
# grid of M1 to M6, and the fft's stand-in fills the notch
margin = 4.32
length = 0.192


def layers(path):
    """pitch and width of each routing layer"""
    found = {}
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif words[:1] == ["END"]:
            name = None
        elif name and words[:1] in (["PITCH"], ["WIDTH"]) and len(words) >= 2:
            found.setdefault(name, {}).setdefault(words[0].lower(), float(words[1]))
    return found


def macro(path):
    """size and pins of the block as its lef gives them"""
    size = None
    pins = {}
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            name = words[1]
            pins[name] = {"shapes": []}
        elif name and words[:1] == ["DIRECTION"]:
            pins[name]["direction"] = words[1]
        elif name and words[:1] == ["USE"]:
            pins[name]["use"] = words[1]
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"]:
            pins[name]["shapes"].append((layer, *map(float, words[1:5])))
        elif words[:1] == ["OBS"]:
            name = None
    return size, pins


tech = layers(tech_lef)
(width, height), pins = macro(block_lef)
rows = list(csv.DictReader(open(pin_order)))
notch = (width / 2, height / 2)
fft_width, fft_height = width - notch[0], height - notch[1]


def dbu(value):
    return round(value * 1000)


# fft stand-in
# pins only from the committed order, each as wide as its layer and one
# pin length deep, opened as the block's pins are
fft = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
       "MACRO fft_standin", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {fft_width:.3f} BY {fft_height:.3f} ;"]
holes = {}
for row in rows:
    layer, offset = row["layer"], float(row["offset_um"])
    half = tech[layer]["width"] / 2
    pitch = tech[layer]["pitch"]
    if row["edge"] == "notch_west":
        shape = (0, offset - half, length, offset + half)
    elif row["edge"] == "notch_south":
        shape = (offset - half, 0, offset + half, length)
    else:
        sys.exit(f"abutment: {row['pin']} is on edge {row['edge']}")
    hole = (offset - half - 2 * pitch, offset + half + 2 * pitch)
    holes.setdefault(layer, []).append((row["edge"], hole, length + 2 * pitch))
    fft += [f"  PIN {row['pin']}", "    DIRECTION INOUT ;", "    USE SIGNAL ;", "    PORT",
            f"      LAYER {layer} ;", "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*shape),
            "    END", f"  END {row['pin']}"]
fft.append("  OBS")
for layer in [name for name in tech if name.startswith("M")] + ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]:
    fft.append(f"    LAYER {layer} ;")
    band = {}
    for edge, hole, depth in holes.get(layer, []):
        band.setdefault(edge, (depth, []))[1].append(hole)
    left = band["notch_west"][0] if "notch_west" in band else 0
    bottom = band["notch_south"][0] if "notch_south" in band else 0
    fft.append(f"      RECT {left:.3f} {bottom:.3f} {fft_width:.3f} {fft_height:.3f} ;")
    for edge, (depth, spans) in band.items():
        start = 0.0
        end = fft_height if edge == "notch_west" else fft_width
        for low, high in sorted(spans) + [(end, end)]:
            if low > start:
                if edge == "notch_west":
                    fft.append(f"      RECT 0 {start:.3f} {depth:.3f} {low:.3f} ;")
                else:
                    fft.append(f"      RECT {start:.3f} 0 {low:.3f} {depth:.3f} ;")
            start = max(start, high)
    if left and bottom:
        fft.append(f"      RECT 0 0 {left:.3f} {bottom:.3f} ;")
fft += ["  END", "END fft_standin", "", "END LIBRARY"]
with open(f"{out}/fft_standin.lef", "w") as file:
    file.write("\n".join(fft) + "\n")

# top
# the ltf nets join the block to the fft, and every other signal pin of the
# block is joined to a port of the top on the die edge across from it
ports = []
nets = []
for row in rows:
    nets.append(f"- {row['pin']} ( block {row['pin']} ) ( fft {row['pin']} ) + USE SIGNAL ;")
for name, pin in sorted(pins.items()):
    if pin.get("use") != "SIGNAL" or name.startswith("ltf_"):
        continue
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    if x0 == 0:
        location = (length / 2, margin + (y0 + y1) / 2)
        box = (-length / 2, -(y1 - y0) / 2, length / 2, (y1 - y0) / 2)
    elif y0 == 0:
        location = (margin + (x0 + x1) / 2, length / 2)
        box = (-(x1 - x0) / 2, -length / 2, (x1 - x0) / 2, length / 2)
    else:
        sys.exit(f"abutment: {name} is on no outer edge of the block")
    ports.append(f"- {name} + NET {name} + DIRECTION {pin['direction']} + USE SIGNAL\n"
                 f"  + PORT + LAYER {layer} ( {dbu(box[0])} {dbu(box[1])} ) ( {dbu(box[2])} {dbu(box[3])} )"
                 f" + FIXED ( {dbu(location[0])} {dbu(location[1])} ) N ;")
    nets.append(f"- {name} ( PIN {name} ) ( block {name} ) + USE SIGNAL ;")

# a timing view of the stand-in for the top timing trial: its pins face the
# block's, with no arc, so that the top constraints give the ltf budgets at them
lib = ["/* timing view of the fft stand-in, written by flow/handoff/abutment.py */",
       "library (fft_standin) {", "  delay_model : table_lookup;", "  capacitive_load_unit (1,fF);",
       '  time_unit : "1ps";', '  voltage_unit : "1v";', '  current_unit : "1mA";', '  pulling_resistance_unit : "1kohm";',
       "  leakage_power_unit : 1pW;"]
buses = {}
for row in rows:
    name, _, bit = row["pin"].partition("[")
    if bit:
        buses.setdefault(name, []).append(int(bit.rstrip("]")))
for name, bits in sorted(buses.items()):
    lib += [f"  type ({name}) {{", "    base_type : array;", "    data_type : bit;", f"    bit_width : {len(bits)};",
            f"    bit_from : {max(bits)};", "    bit_to : 0;", "  }"]
lib.append("  cell (fft_standin) {")


def standin_pin(name, indent):
    direction = {"INPUT": "output", "OUTPUT": "input"}[pins[name]["direction"]]
    text = [f'{indent}pin ("{name}") {{', f"{indent}  direction : {direction};"]
    if direction == "input":
        text.append(f"{indent}  capacitance : 0.6;")
    return text + [f"{indent}}}"]


for row in rows:
    if "[" not in row["pin"]:
        lib += standin_pin(row["pin"], "    ")
for name, bits in sorted(buses.items()):
    direction = {"INPUT": "output", "OUTPUT": "input"}[pins[f"{name}[0]"]["direction"]]
    lib += [f'    bus ("{name}") {{', f"      bus_type : {name};", f"      direction : {direction};"]
    for bit in sorted(bits, reverse=True):
        lib += standin_pin(f"{name}[{bit}]", "      ")
    lib.append("    }")
lib += ["  }", "}"]
with open(f"{out}/fft_standin.lib", "w") as file:
    file.write("\n".join(lib) + "\n")

die = (dbu(width + 2 * margin), dbu(height + 2 * margin))
# standard cell rows over the whole die, as a top has them, so that its
# placement check can run
site = (54, 270)
row_lines = [f"ROW row_{index} asap7sc7p5t 0 {index * site[1]} {'N' if index % 2 == 0 else 'FS'} DO {die[0] // site[0]} BY 1 STEP {site[0]} 0 ;"
        for index in range(die[1] // site[1])]
top = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN trial ;", "UNITS DISTANCE MICRONS 1000 ;",
       f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;",
       *row_lines,
       "COMPONENTS 2 ;",
       f"- block mud + FIXED ( {dbu(margin)} {dbu(margin)} ) N ;",
       f"- fft fft_standin + FIXED ( {dbu(margin + notch[0])} {dbu(margin + notch[1])} ) N ;",
       "END COMPONENTS",
       f"PINS {len(ports)} ;", *ports, "END PINS",
       f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
with open(f"{out}/trial.def", "w") as file:
    file.write("\n".join(top) + "\n")
print(f"abutment: {len(rows)} ltf nets to the fft stand-in, {len(ports)} ports on the die edge")
