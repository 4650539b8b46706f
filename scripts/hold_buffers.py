#!/usr/bin/env python3
"""Hold buffers of one routed level, by where they stand and by the repair step that added them."""
import argparse
import collections
import pathlib
import re
import sys

# Output pins of the kit's cells; every other pin of a cell is an input
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# Cells that pass their one input on unchanged
BUFFER = re.compile(r"(BUF|HB\d)\w*_ASAP7_75t_\w+$")

# The tile's pins, by direction
TILE_OUTPUTS = re.compile(r"(out_|evt_|scan_out)")

HOLD = re.compile(r"hold\d+$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
BIT_NET = re.compile(r"\\\S+\s|[^,\s{}]+")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*?);", re.M | re.S)


class CheckError(Exception):
    pass


def clean(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    """Instances, their pins and nets, and the ports of the module."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error.strerror}")
    module = re.search(r"^module\s+(\w+)", text, re.M)
    if not module:
        raise CheckError(f"{path}: no module")
    ports = {}
    for direction, high, low, names in PORT.findall(text):
        for name in names.replace("\n", " ").split(","):
            name = clean(name)
            if not name:
                continue
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    body = text[module.end():]
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                # A bus as a concatenation, most significant bit first
                bits = BIT_NET.findall(net[1:-1])
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = clean(bit)
            else:
                connections[pin] = clean(net)
        instances[clean(name)] = (master, connections)
    if not instances:
        raise CheckError(f"{path}: no instance")
    return module.group(1), ports, instances


def connectivity(ports, instances, macro):
    """Driver and loads of every net."""
    drivers = {}
    loads = collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if master == macro:
                output = bool(TILE_OUTPUTS.match(pin))
            else:
                output = pin in OUTPUTS
            if output:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def is_buffer(instances, name):
    return name in instances and BUFFER.match(instances[name][0]) is not None


def source(instances, drivers, net):
    """The first driver ahead of a net that is not a buffer."""
    seen = set()
    while net in drivers:
        name, pin = drivers[net]
        if name == "port" or not is_buffer(instances, name):
            return name, pin
        if name in seen:
            break
        seen.add(name)
        net = instances[name][1]["A"]
    raise CheckError(f"net {net} has no driver")


def sinks(instances, loads, net):
    """Every load behind a net that is not a buffer."""
    found = []
    pending = [net]
    while pending:
        for name, pin in loads.get(pending.pop(), []):
            if name != "port" and is_buffer(instances, name):
                pending.append(instances[name][1]["Y"])
            else:
                found.append((name, pin))
    return found


def place_of(level, macro, instances, start, ends):
    """Where a hold buffer stands, from the cells at both ends of its chain."""
    def master(name):
        return instances[name][0] if name in instances else ""

    def is_tile(name):
        return master(name) == macro

    pins = [start] + ends
    if any(pin == "SI" or pin.startswith("scan_in") or re.match(r"DLL", master(name)) for name, pin in ends) \
            or re.match(r"DLL", master(start[0])) or start[1].startswith("scan_out"):
        return "scan hops"
    if level == "top":
        if start[0] == "port" and start[1].startswith("in_") and all(is_tile(name) for name, _ in ends):
            return "stream inputs"
        if is_tile(start[0]) and start[1].startswith("out_"):
            return "stream outputs"
        if any(name == "port" for name, _ in pins):
            return "other ports"
        if any(is_tile(name) for name, _ in pins):
            return "strip registers and tile pins"
        return "strip registers"
    if start[0] == "port" and start[1].startswith("in_"):
        return "stream inputs"
    if any(name == "port" and pin.startswith("out_") for name, pin in ends):
        return "stream outputs"
    if any(name == "port" for name, _ in pins):
        return "other ports"
    return "registers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("netlist", help="the routed netlist")
    parser.add_argument("--macro", default="carvel_tile")
    parser.add_argument("--step", action="append", default=[], metavar="LABEL=NETLIST",
                        help="netlist after a repair step, in flow order; a buffer is counted to the first step that has it")
    parser.add_argument("--list", help="write each hold buffer with its place and step to this file")
    args = parser.parse_args()

    try:
        _, ports, instances = read_netlist(args.netlist)
        drivers, loads = connectivity(ports, instances, args.macro)
        holds = sorted(name for name in instances if HOLD.search(name))
        if not holds:
            raise CheckError(f"{args.netlist}: no hold buffer")
        steps = []
        for item in args.step:
            label, _, path = item.partition("=")
            if not path:
                raise CheckError(f"--step {item}: want LABEL=NETLIST")
            names = set(name for name in read_netlist(path)[2] if HOLD.search(name))
            steps.append((label, names))
        counts = collections.Counter()
        by_step = collections.Counter()
        rows = []
        for name in holds:
            master, pins = instances[name]
            if "A" not in pins or "Y" not in pins:
                raise CheckError(f"hold buffer {name} ({master}) has no A or Y pin")
            start = source(instances, drivers, pins["A"])
            ends = sinks(instances, loads, pins["Y"])
            if not ends:
                raise CheckError(f"hold buffer {name} drives nothing")
            place = place_of(args.level, args.macro, instances, start, ends)
            step = next((label for label, names in steps if name in names), "after the last step" if steps else "")
            counts[place] += 1
            by_step[(place, step)] += 1
            rows.append((name, master, place, step, f"{start[0]}/{start[1]}", f"{ends[0][0]}/{ends[0][1]}"))
    except CheckError as error:
        print(f"Error: {error}")
        return 2

    if args.list:
        with open(args.list, "w") as table:
            table.write("buffer\tmaster\tplace\tstep\tsource\tfirst_sink\n")
            for row in rows:
                table.write("\t".join(row) + "\n")
    print(f"{args.level}: {len(holds):,} hold buffers")
    for place, count in counts.most_common():
        detail = ""
        if steps:
            detail = ", ".join(f"{step} {by_step[(place, step)]:,}"
                               for step in [label for label, _ in steps] + ["after the last step"]
                               if by_step[(place, step)])
        print(f"  {place}: {count:,}" + (f" ({detail})" if detail else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
