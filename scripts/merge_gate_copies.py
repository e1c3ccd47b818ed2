#!/usr/bin/env python3
"""Merge the layout's clock gate copies back into their gates.

The tree stage copies each register clock gate once for every cluster of its
registers (NAME_copyN beside NAME). The copies are new state elements that the
RTL lacks, so the equivalence check takes the netlist with each copy merged
into its gate. A copy is merged only where its clock, enable and test enable
pins reach the same nets as its gate's through buffers and pairs of inverters
alone; the two cells
then compute the same gated clock, and the copy's registers are moved onto the
gate's output. Anything else fails, and nothing is written.

usage: merge_gate_copies.py NETLIST OUT
"""
import re
import sys

GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_\w+$")
COPY = re.compile(r"^(.*)_copy\d+$")
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
# a net in a connection: an escaped name ends at white space
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def fail(message):
    print(f"GATE COPIES FAIL: {message}")
    sys.exit(1)


def name_of(token):
    """A net or instance name without the escape and its closing space."""
    return token[1:] if token.startswith("\\") else token


def main():
    if len(sys.argv) != 3:
        fail("usage: merge_gate_copies.py NETLIST OUT")
    with open(sys.argv[1]) as source:
        text = source.read()

    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: value for pin, value in PIN.findall(body.strip())}
        instances[name_of(name)] = (cell, pins, match.span())
    if not instances:
        fail(f"no instance read from {sys.argv[1]}")

    # the input net of every buffer and inverter, by its output net, with 1 for an inversion
    through = {}
    for cell, pins, _ in instances.values():
        if BUFFER.match(cell) or INVERTER.match(cell):
            # a spare cell's output is open, and it leads nowhere
            if set(pins) == {"A"}:
                continue
            if set(pins) != {"A", "Y"}:
                fail(f"buffer or inverter {cell} with pins {sorted(pins)}")
            through[name_of(pins["Y"])] = (name_of(pins["A"]), 1 if INVERTER.match(cell) else 0)

    # Timing repair can put two inverters in series for a buffer, so the source is the last
    # net reached through an even number of inversions.
    def source_net(net):
        seen = set()
        source = net
        parity = 0
        while net in through:
            if net in seen:
                fail(f"a loop of buffers through {net}")
            seen.add(net)
            net, inverted = through[net]
            parity ^= inverted
            if parity == 0:
                source = net
        return source

    copies = {}
    for name, (cell, pins, span) in instances.items():
        match = COPY.match(name)
        if not GATE.match(cell) or not match:
            continue
        gate = match.group(1)
        if gate not in instances or not GATE.match(instances[gate][0]):
            fail(f"copy {name} has no clock gate {gate}")
        gate_pins = instances[gate][1]
        for pin in ("CLK", "ENA", "SE"):
            if pin not in pins or pin not in gate_pins:
                fail(f"copy {name} or its gate has no pin {pin}")
            copy_source = source_net(name_of(pins[pin]))
            gate_source = source_net(name_of(gate_pins[pin]))
            if copy_source != gate_source:
                fail(f"copy {name}: {pin} comes from {copy_source}, its gate's from {gate_source}")
        copies[name] = (gate, name_of(pins["GCLK"]), name_of(gate_pins["GCLK"]), span)

    # ports may not be among the merged nets
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    ports = {name_of(token) for token in NET.findall(header.group(1))} if header else set()
    renamed = {}
    for name, (gate, net, gate_net, _) in copies.items():
        if net in ports:
            fail(f"copy {name} drives the port {net}")
        renamed[net] = gate_net

    # the copies' loads go onto the gate's output, and the copies and their nets leave
    pieces = []
    last = 0
    for _, _, _, (start, end) in sorted(copies.values(), key=lambda copy: copy[3]):
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)

    # The copies' nets lose their declarations, and every other mention of one, which is a pin
    # connection, names the gate's output instead.
    moved = 0

    def drop_declaration(match):
        nonlocal moved
        if name_of(match.group(1)) in renamed:
            moved += 1
            return ""
        return match.group(0)

    text = re.sub(r"^[ \t]*wire[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*;[ \t]*\n", drop_declaration, text, flags=re.M)

    def rename_net(match):
        net = name_of(match.group(0))
        return escape(renamed[net]).rstrip() if net in renamed else match.group(0)

    text = NET.sub(rename_net, text)
    with open(sys.argv[2], "w") as out:
        out.write(text)
    gates = len({gate for gate, _, _, _ in copies.values()})
    print(f"GATE COPIES: {len(copies)} copies of {gates} clock gates merged, {len(renamed) - moved} nets without a declaration")


def escape(name):
    """A name as the netlist spells it in a connection."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


if __name__ == "__main__":
    main()
