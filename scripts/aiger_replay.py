#!/usr/bin/env python3
"""Replays a counterexample of a lock-step model on the two-copy miter of the same designs."""
import argparse
import re
import sys


def read_aiger(path):
    data = open(path, "rb").read()
    end = data.index(b"\n")
    fields = data[:end].split()
    if fields[0] != b"aig":
        sys.exit(f"{path}: binary AIGER expected")
    inputs, latches, outputs, ands = map(int, fields[2:6])
    position = end + 1

    def line():
        nonlocal position
        end = data.index(b"\n", position)
        text = data[position:end].split()
        position = end + 1
        return [int(word) for word in text]

    latch_lines = [line() for _ in range(latches)]
    output_literals = [line()[0] for _ in range(outputs)]

    def number():
        nonlocal position
        value, shift = 0, 0
        while True:
            byte = data[position]
            position += 1
            value |= (byte & 0x7F) << shift
            if byte < 0x80:
                return value
            shift += 7

    gates = []
    for index in range(ands):
        target = 2 * (inputs + latches + index + 1)
        first = target - number()
        gates.append((target, first, first - number()))
    latch_next = [entry[0] for entry in latch_lines]
    latch_start = [entry[1] if len(entry) > 1 else 0 for entry in latch_lines]
    return inputs, latch_next, latch_start, output_literals, gates


def read_map(path, wanted):
    found = {}
    for text in open(path):
        kind, index, bit, name = text.split()
        if kind == wanted:
            found[int(index)] = (name, int(bit))
    return found


def word(values, name):
    bits = sorted((bit, value) for (port, bit), value in values.items() if port == name)
    number = sum(value << bit for bit, value in bits)
    return f"{number:0{(len(bits) + 3) // 4}x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("miter", help="miter with gold_ and gate_ outputs beside trigger")
    parser.add_argument("miter_map")
    parser.add_argument("trace", help="counterexample as written by ABC's write_cex -n")
    parser.add_argument("trace_map")
    parser.add_argument("--idle", type=int, default=16, help="cycles without words after the trace")
    parser.add_argument("--quiet", nargs="*", default=[], metavar="INPUT=0|1", help="inputs during those cycles")
    parser.add_argument("--inputs", help="file for the input sequence up to the difference")
    args = parser.parse_args()

    inputs, latch_next, latch_start, outputs, gates = read_aiger(args.miter)
    miter_index = {entry: index for index, entry in read_map(args.miter_map, "input").items()}
    output_names = read_map(args.miter_map, "output")
    trace_names = read_map(args.trace_map, "input")

    frames = {}
    for text in open(args.trace):
        found = re.match(r"pi(\d+)@(\d+)=([01])", text)
        if found:
            pin, frame, value = map(int, found.groups())
            name, bit = trace_names[pin]
            frames.setdefault(frame, {})[miter_index[("in_" + name, bit)]] = value
    length = max(frames) + 1

    quiet = dict(frames[length - 1])
    for setting in args.quiet:
        name, value = setting.split("=")
        for (port, bit), index in miter_index.items():
            if port == "in_" + name:
                quiet[index] = int(value)

    values = [0] * (2 * (inputs + len(latch_next) + len(gates) + 1))
    state = [start & 1 for start in latch_start]
    applied = []

    def literal(number):
        return values[number & ~1] ^ (number & 1)

    for cycle in range(length + args.idle):
        given = frames.get(cycle, quiet)
        applied.append(given)
        for index in range(inputs):
            values[2 * (index + 1)] = given.get(index, 0)
        for index, value in enumerate(state):
            values[2 * (inputs + index + 1)] = value
        for target, first, second in gates:
            values[target] = literal(first) & literal(second)
        shown = {output_names[index]: literal(number) for index, number in enumerate(outputs) if index in output_names}
        if shown[("trigger", 0)]:
            ports = sorted({port[5:] for port, bit in shown if port.startswith("gold_")
                            and shown[(port, bit)] != shown.get(("gate_" + port[5:], bit))})
            print(f"outputs differ in cycle {cycle} ({length} cycles of trace, then {args.idle} without words)")
            for port in ports:
                print(f"  {port}: original {word(shown, 'gold_' + port)}, mutant {word(shown, 'gate_' + port)}")
            if args.inputs:
                names = sorted({port for port, bit in miter_index})
                with open(args.inputs, "w") as out:
                    out.write("cycle " + " ".join(name[3:] for name in names) + "\n")
                    for number, given in enumerate(applied):
                        bits = {entry: given.get(index, 0) for entry, index in miter_index.items()}
                        out.write(f"{number} " + " ".join(word(bits, name) for name in names) + "\n")
            return 0
        state = [literal(number) for number in latch_next]
    print(f"no output differs in {length + args.idle} cycles ({length} of trace, then {args.idle} without words)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
