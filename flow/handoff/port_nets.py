#!/usr/bin/env python3
"""The block's port nets as nets of the abutment trial's top, for the flat
view of the top timing trial.

    port_nets.py BLOCK_SPEF OUT_SPEF

OpenSTA annotates a net that crosses the block's edge from the top's SPEF
only: the block's SPEF, read with -path, leaves each port net's wire
unannotated (report_parasitic_annotation: 702 partially unannotated drivers).
This script writes each net of the block's SPEF that has a port as a net of
the top: the port node becomes the top's port of the same name, or for an
LTF pin the FFT stand-in's pin; the block's instances get the prefix
"block/". Coupling capacitance is put to ground on this net's node, as
OpenSTA does when it reads coupling without signal integrity analysis.
"""
import re
import sys

block_path, out_path = sys.argv[1:3]
INSTANCE = "block"
STANDIN = "fft"


def fail(text):
    sys.exit(f"port_nets: {text}")


lines = open(block_path).read().split("\n")
names = {}
header = []
index = 0
# header and name map
while index < len(lines) and not lines[index].startswith("*D_NET"):
    line = lines[index]
    match = re.match(r"^(\*\d+) (\S+)$", line)
    if match:
        names[match.group(1)] = match.group(2)
    elif re.match(r"^\*(T_UNIT|C_UNIT|R_UNIT|L_UNIT|DIVIDER|DELIMITER|BUS_DELIMITER)\b", line):
        header.append(line)
    index += 1
if not any(line.startswith("*C_UNIT") for line in header):
    fail(f"{block_path} has no units")


def name(text):
    return names.get(text, text)


nets = 0
out = ['*SPEF "ieee 1481-1999"', '*DESIGN "trial"', '*DATE ""', '*VENDOR "flow/handoff/port_nets.py"',
       '*PROGRAM "port_nets.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', *header, ""]
while index < len(lines):
    line = lines[index]
    if not line.startswith("*D_NET"):
        index += 1
        continue
    block_net = []
    while index < len(lines) and lines[index] != "*END":
        block_net.append(lines[index])
        index += 1
    index += 1
    conns = [text for text in block_net if text.startswith("*P ")]
    if not conns:
        continue
    if len(conns) != 1:
        fail(f"net {block_net[0]} has {len(conns)} ports")
    port, direction = conns[0].split()[1:3]
    port = name(port)
    net = port
    standin = port.startswith("ltf_")
    net_id = block_net[0].split()[1]

    def node(text):
        """the top's name of a node of the block's net"""
        if ":" in text:
            head, tail = text.rsplit(":", 1)
            if head == net_id or name(head) == port:
                return f"{net}:{tail}"
            return f"{INSTANCE}/{name(head)}:{tail}"
        if name(text) == port:
            return f"{STANDIN}:{port}" if standin else port
        return None

    # the nodes of this net: its port, its own numbered nodes and its pins
    own = {word for text in block_net for word in text.split()
           if word.startswith(net_id + ":") or name(word) == port}
    own |= {text.split()[1] for text in block_net if text.startswith("*I ")}
    total = float(block_net[0].split()[2])
    section = None
    conn, caps, ress = [], {}, []
    for text in block_net[1:]:
        words = text.split()
        if not words:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
            continue
        if section == "*CONN":
            if words[0] == "*P":
                if standin:
                    conn.append(f"*I {STANDIN}:{port} {'O' if direction == 'I' else 'I'}")
                else:
                    conn.append(f"*P {port} {direction}")
            elif words[0] == "*I":
                rest = " ".join(name(word) for word in words[3:])
                conn.append(f"*I {node(words[1])} {words[2]} {rest}".rstrip())
            else:
                fail(f"net {port}: '{text}' is not understood")
        elif section == "*CAP":
            if len(words) == 3:
                key = node(words[1])
                caps[key] = caps.get(key, 0.0) + float(words[2])
            elif len(words) == 4:
                key = next((node(word) for word in words[1:3] if word in own), None)
                if key is None:
                    fail(f"net {port}: coupling '{text}' touches no node of the net")
                caps[key] = caps.get(key, 0.0) + float(words[3])
            else:
                fail(f"net {port}: '{text}' is not understood")
        elif section == "*RES":
            if len(words) != 4:
                fail(f"net {port}: '{text}' is not understood")
            ress.append((node(words[1]), node(words[2]), words[3]))
        else:
            fail(f"net {port}: '{text}' outside a section")
    if None in caps or any(a is None or b is None for a, b, value in ress):
        fail(f"net {port}: a node could not be named")
    out.append(f"*D_NET {net} {total:.6g}")
    out.append("*CONN")
    out += conn
    out.append("*CAP")
    out += [f"{number} {key} {value:.6g}" for number, (key, value) in enumerate(caps.items(), 1)]
    out.append("*RES")
    out += [f"{number} {a} {b} {value}" for number, (a, b, value) in enumerate(ress, 1)]
    out += ["*END", ""]
    nets += 1
if not nets:
    fail(f"{block_path} has no port net")
with open(out_path, "w") as file:
    file.write("\n".join(out) + "\n")
print(f"port_nets: {out_path} with {nets} nets")
