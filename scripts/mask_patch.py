#!/usr/bin/env python3
"""Cones of release 1.3's new registers and gates, taken from the patched RTL's netlist.

Usage: mask_patch.py SYNTH.v LIBERTY OUT.tcl

Writes the cells that the database edit copies into release 1.2's grade, one Tcl line each,
and prints what it found. The mask gates' enables and the mask flops' data reach back to
registers and ports, which the start database names alike. The edits of existing registers
are made by eco/mask/patch.tcl itself.
"""
import re
import sys
from collections import OrderedDict

MASK_FLOP = re.compile(r"tile_mask\[(\d+)\]_reg$")
MASK_GATE = re.compile(r"u_register_file\.g_tile_mask\[(\d+)\]\.u_gate\.u_gate$")


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_directions(liberty):
    directions = {}
    cell = None
    pin = None
    with open(liberty) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                directions[cell] = {}
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell and pin:
                directions[cell][pin] = found.group(1)
                pin = None
    return directions


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = OrderedDict()
    ports = set()
    for found in re.finditer(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", text, re.M):
        ports.add(plain(found.group(2)))
    statement = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for found in statement.finditer(body):
        master, name, pins = found.group(1), plain(found.group(2)), found.group(3)
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            connections[pin.group(1)] = plain(pin.group(2)) if pin.group(2) else None
        instances[name] = (master, connections)
    return instances, ports


def is_register(master):
    return bool(re.match(r"sg13g2_s?df", master))


def main():
    synth_path, liberty, out_path = sys.argv[1:4]
    directions = read_directions(liberty)
    instances, ports = read_netlist(synth_path)

    drivers = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if net and directions.get(master, {}).get(pin) == "output":
                drivers[net] = (name, pin)

    copied = OrderedDict()
    nets = {}

    # A net of the new netlist, as the edit refers to it: a copied cell's output, a register's
    # output, a port or a constant. ABC's buffers are looked through, as the floorplan removes them.
    def reference(net):
        if re.fullmatch(r"1'[bh]0|1'[bh]1", net):
            return f"const {net[-1]}"
        if net not in drivers:
            if net in ports:
                return f"port {{{odb_name(net)}}}"
            raise SystemExit(f"mask_patch: net {net} has no driver")
        name, pin = drivers[net]
        master, connections = instances[name]
        if is_register(master):
            return f"register {{{odb_name(name)}}}"
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            return f"const {1 if master == 'sg13g2_tiehi' else 0}"
        if master.startswith("sg13g2_buf_"):
            return reference(connections["A"])
        if master.startswith("sg13g2_slgcp") or master.startswith("RM_"):
            raise SystemExit(f"mask_patch: cone reaches {master} {name}")
        if name not in copied:
            copied[name] = None
            inputs = []
            for input_pin, input_net in connections.items():
                if directions[master].get(input_pin) == "input":
                    inputs += [input_pin, reference(input_net)]
            nets[net] = f"mask_eco_net_{len(nets)}"
            copied[name] = (master, inputs, pin, nets[net])
        return f"net {copied[name][3]}"

    flops = {}
    gates = {}
    for name, (master, connections) in instances.items():
        found = MASK_FLOP.match(name)
        if found:
            flops[int(found.group(1))] = (name, connections)
        found = MASK_GATE.match(name)
        if found:
            gates[int(found.group(1))] = (name, connections)
    if sorted(flops) != list(range(96)) or sorted(gates) != list(range(12)):
        raise SystemExit(f"mask_patch: {len(flops)} mask flops and {len(gates)} mask gates, expected 96 and 12")

    lines = []
    groups = []
    for index in range(12):
        name, connections = gates[index]
        lines.append(f"gate {{{odb_name(name)}}} {index} {{{reference(connections['GATE'])}}}")
    groups.append(("mask gate enables", len(copied)))
    for index in range(96):
        name, connections = flops[index]
        byte = [key for key, (gate, pins) in gates.items() if pins["GCLK"] == connections["CLK"]]
        if len(byte) != 1:
            raise SystemExit(f"mask_patch: {name} is not clocked by one mask gate")
        lines.append(f"flop {{{odb_name(name)}}} {index} {byte[0]} {{{reference(connections['D'])}}}")
    groups.append(("mask flop data", len(copied)))
    cells = []
    for index, (name, (master, inputs, pin, net)) in enumerate(copied.items()):
        cells.append(f"cell mask_eco_{index} {master} {pin} {net} {{{' '.join(f'{p} {{{r}}}' for p, r in zip(inputs[::2], inputs[1::2]))}}}")

    with open(out_path, "w") as handle:
        handle.write("# Generated by scripts/mask_patch.py from the patched RTL's netlist; do not edit.\n")
        handle.write("\n".join(cells + lines) + "\n")

    masters = {}
    for master, *_ in copied.values():
        masters[master] = masters.get(master, 0) + 1
    print(f"mask_patch: {len(copied)} cone cells copied for 12 gates and 96 flops")
    start = 0
    for group, end in groups:
        print(f"mask_patch:   {group:<24} {end - start} cells")
        start = end
    for master in sorted(masters):
        print(f"mask_patch:   {master:<18} {masters[master]}")


if __name__ == "__main__":
    main()
