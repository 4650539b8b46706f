#!/usr/bin/env python3
"""Lock-step model of an original design and its mutant, with one output to hold at 0."""
import argparse
import json
import re
import sys

REGISTERS = ("$dff", "$dffe")


def highest_bit(module):
    top = 1
    for net in module["netnames"].values():
        top = max([top] + [bit for bit in net["bits"] if isinstance(bit, int)])
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            top = max([top] + [bit for bit in bits if isinstance(bit, int)])
    return top


def bit_names(module):
    found = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                found.setdefault(bit, []).append((name, index))
    return found


class Builder:
    def __init__(self, cells, first_bit):
        self.cells = cells
        self.next_bit = first_bit
        self.count = 0

    def bits(self, width):
        start = self.next_bit
        self.next_bit += width
        return list(range(start, start + width))

    def cell(self, kind, parameters, inputs, width=1):
        result = self.bits(width)
        connections = dict(inputs, Y=result)
        directions = {pin: "input" for pin in inputs}
        directions["Y"] = "output"
        self.count += 1
        self.cells[f"$lockstep${self.count}"] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": connections}
        return result

    def differs(self, a, b):
        width = len(a)
        return self.cell("$ne", {"A_SIGNED": 0, "A_WIDTH": width, "B_SIGNED": 0, "B_WIDTH": width, "Y_WIDTH": 1},
                         {"A": a, "B": b})[0]

    def invert(self, bit):
        return self.cell("$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}, {"A": [bit]})[0]

    def both(self, a, b):
        return self.cell("$and", {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1, "Y_WIDTH": 1},
                         {"A": [a], "B": [b]})[0]

    def any(self, bits):
        return self.cell("$reduce_or", {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": 1}, {"A": bits})[0]

    def next_state(self, connections):
        if "EN" not in connections:
            return connections["D"]
        width = len(connections["D"])
        return self.cell("$mux", {"WIDTH": width},
                         {"A": connections["Q"], "B": connections["D"], "S": connections["EN"]}, width)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("original")
    parser.add_argument("mutant")
    parser.add_argument("result")
    parser.add_argument("--top", required=True)
    parser.add_argument("--probe", help="net that holds the mutated logic")
    parser.add_argument("--check", choices=["registers", "activation", "cut"], default="registers",
                        help="registers: a register group or output differs; activation: the probe differs; "
                             "cut: a register group or output differs while the probe agrees")
    parser.add_argument("--when", metavar="NET=0|1",
                        help="count a difference only while NET of the original has this value")
    parser.add_argument("--assume", metavar="NET=0|1",
                        help="assume that the probe agrees while NET of the original has this value")
    parser.add_argument("--separate", metavar="REGEX",
                        help="register groups, by output net, that each design keeps for itself")
    parser.add_argument("--free", metavar="REGEX",
                        help="register groups, by output net, whose present value is a free input")
    args = parser.parse_args()

    gold = json.load(open(args.original))["modules"][args.top]
    gate = json.load(open(args.mutant))["modules"][args.top]
    for label, module in (("original", gold), ("mutant", gate)):
        for name, cell in module["cells"].items():
            if "CLK" in cell["connections"] and cell["type"] not in REGISTERS:
                sys.exit(f"{label} {name}: register type {cell['type']} is not handled")
        if args.probe and args.probe not in module["netnames"]:
            sys.exit(f"{label} has no net {args.probe}")
    gold_names = bit_names(gold)
    gate_names = bit_names(gate)

    def matches(pattern, names, bits):
        return pattern is not None and any(pattern.match(name) for bit in bits for name, _ in names.get(bit, []))

    separate = re.compile(args.separate) if args.separate else None
    free = re.compile(args.free) if args.free else None

    # Registers pair by the net names of their outputs, so the mutant's logic
    # reads the original's registers and inputs. Separate groups keep their own.
    gold_by_name = {}
    for bit, entries in gold_names.items():
        for entry in entries:
            gold_by_name[entry] = bit
    gold_outputs = set()
    for cell in gold["cells"].values():
        if cell["type"] in REGISTERS:
            gold_outputs.update(cell["connections"]["Q"])

    shared = {}
    for port, info in gate["ports"].items():
        if info["direction"] == "input":
            shared.update(zip(info["bits"], gold["ports"][port]["bits"]))
    for name, cell in gate["cells"].items():
        if cell["type"] not in REGISTERS or matches(separate, gate_names, cell["connections"]["Q"]):
            continue
        for bit in cell["connections"]["Q"]:
            partners = [gold_by_name.get(entry) for entry in gate_names.get(bit, [])]
            partners = [partner for partner in partners if partner in gold_outputs]
            if not partners:
                sys.exit(f"mutant register {name} bit {gate_names.get(bit)} has no partner")
            shared[bit] = partners[0]

    offset = highest_bit(gold) + 1

    def moved(bit):
        if not isinstance(bit, int):
            return bit
        return shared.get(bit, bit + offset)

    cells = dict(gold["cells"])
    gate_registers = {}
    for name, cell in gate["cells"].items():
        connections = {pin: [moved(bit) for bit in bits] for pin, bits in cell["connections"].items()}
        if cell["type"] in REGISTERS and not matches(separate, gate_names, cell["connections"]["Q"]):
            gate_registers[tuple(connections["Q"])] = connections
        else:
            cells["mutant." + name] = dict(cell, connections=connections)
    build = Builder(cells, offset + highest_bit(gate) + 1)

    # Next states of shared groups and outputs. A free group's present value
    # comes from an input, while its next state is still compared.
    ports = {}
    flags = []
    for name, cell in gold["cells"].items():
        if cell["type"] not in REGISTERS or matches(separate, gold_names, cell["connections"]["Q"]):
            continue
        theirs = gate_registers.pop(tuple(cell["connections"]["Q"]), None)
        if theirs is None:
            sys.exit(f"original register {name} has no partner")
        if matches(free, gold_names, cell["connections"]["Q"]):
            del cells[name]
            ports[f"free_{name}"] = {"direction": "input", "bits": cell["connections"]["Q"]}
        flags.append(build.differs(build.next_state(cell["connections"]), build.next_state(theirs)))
    if gate_registers:
        sys.exit(f"{len(gate_registers)} mutant register groups have no partner")
    registers = len(flags)
    for port, info in gold["ports"].items():
        if info["direction"] == "input":
            ports[port] = info
        else:
            flags.append(build.differs(info["bits"], [moved(bit) for bit in gate["ports"][port]["bits"]]))
    difference = build.any(flags)

    def level(setting):
        name, value = setting.split("=")
        bit = gold["netnames"][name]["bits"][0]
        return bit if value == "1" else build.invert(bit)

    # The cut check must hold in every state and the activation must stay 0
    # from the start state. Together they show that the mutant follows the
    # original in every cycle, with the probe as the only place they can part.
    if args.probe:
        activation = build.differs(gold["netnames"][args.probe]["bits"],
                                   [moved(bit) for bit in gate["netnames"][args.probe]["bits"]])
        if args.check == "activation":
            difference = activation
        elif args.check == "cut":
            difference = build.both(difference, build.invert(activation))
        if args.assume:
            holds = build.invert(build.both(activation, level(args.assume)))
            cells["$lockstep$assume"] = {
                "hide_name": 1, "type": "$assume", "parameters": {}, "attributes": {},
                "port_directions": {"A": "input", "EN": "input"}, "connections": {"A": [holds], "EN": ["1"]}}

    if args.when:
        difference = build.both(difference, level(args.when))

    ports["difference"] = {"direction": "output", "bits": [difference]}
    netnames = dict(gold["netnames"])
    for name, net in gate["netnames"].items():
        netnames["mutant." + name] = dict(net, bits=[moved(bit) for bit in net["bits"]], hide_name=1)
    netnames["difference"] = {"hide_name": 0, "bits": [difference], "attributes": {}}
    module = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": ports, "cells": cells,
              "netnames": netnames}
    json.dump({"modules": {"lockstep": module}}, open(args.result, "w"))
    print(f"{registers} register groups in lock step, {len(flags) - registers} output ports compared")


if __name__ == "__main__":
    main()
