#!/usr/bin/env python3
"""Turns the clock gates of a flat Yosys JSON design into enables of the registers they clock."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("result")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gate", required=True, help="clock gate cell, with pins CLK, ENA, SE and GCLK")
    parser.add_argument("--tie", action="append", default=[], metavar="INPUT=0|1",
                        help="input held at a constant and taken off the ports")
    args = parser.parse_args()

    design = json.load(open(args.source))
    module = design["modules"][args.top]
    cells = module["cells"]
    ports = module["ports"]

    # inputs held
    constant = {}
    for tie in args.tie:
        name, value = tie.split("=")
        if ports.get(name, {}).get("direction") != "input" or value not in ("0", "1"):
            sys.exit(f"cannot tie {tie}")
        for bit in ports.pop(name)["bits"]:
            constant[bit] = value
    for cell in cells.values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = [constant.get(bit, bit) for bit in bits]
    for net in module["netnames"].values():
        net["bits"] = [constant.get(bit, bit) for bit in net["bits"]]

    highest = 0
    for net in module["netnames"].values():
        highest = max([highest] + [bit for bit in net["bits"] if isinstance(bit, int)])
    for cell in cells.values():
        for bits in cell["connections"].values():
            highest = max([highest] + [bit for bit in bits if isinstance(bit, int)])

    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == args.gate:
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (name, pins["CLK"][0], pins["ENA"][0], pins["SE"][0])
            del cells[name]

    # A gated clock may only clock flip-flops, and a gate may not hang off another.
    groups = 0
    for name, cell in list(cells.items()):
        for pin, bits in list(cell["connections"].items()):
            used = [bit for bit in bits if bit in gates]
            if not used:
                continue
            if cell["type"] != "$dff" or pin != "CLK":
                sys.exit(f"gated clock read by {name} ({cell['type']}) at {pin}")
            gate, clock, enable, test = gates[used[0]]
            if clock in gates:
                sys.exit(f"{gate} is clocked by another gate")
            if test != "0":
                highest += 1
                cells[f"{gate}.enable"] = {
                    "hide_name": 1,
                    "type": "$or",
                    "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1, "Y_WIDTH": 1},
                    "attributes": {},
                    "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": [enable], "B": [test], "Y": [highest]},
                }
                enable = highest
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = 1
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["CLK"] = [clock]
            cell["connections"]["EN"] = [enable]
            groups += 1

    design["modules"].pop(args.gate, None)
    json.dump(design, open(args.result, "w"))
    print(f"{len(gates)} clock gates, {groups} register groups given enables")


if __name__ == "__main__":
    main()
