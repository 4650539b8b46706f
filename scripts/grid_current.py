#!/usr/bin/env python3
"""Peak current of each grid layer and via layer in the sign-off command's static IR run."""
import argparse
import bisect
import csv
import pathlib
import re
import sys

SCRIPT = "scripts/grid_current.py"
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
METAL = re.compile(r"M(\d+)")


class GridError(Exception):
    pass


def layer_order(name):
    return 2 * int(name[1:]) + (1 if name[0] == "V" else 0)


# Supply wires of the DEF

def read_pins(path, net):
    """Rectangles in um of each macro's pin on the net, by layer."""
    pins = {}
    macro = pin = layer = None
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise GridError(f"cannot read {path}: {error.strerror}")
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro, pin = words[1], None
        elif words[0] == "PIN" and macro and len(words) > 1:
            pin = words[1]
        elif words[0] == "END" and pin and words[1:2] == [pin]:
            pin = None
        elif words[0] == "LAYER" and pin == net:
            layer = words[1]
        elif words[0] == "RECT" and pin == net:
            try:
                corners = [float(word) for word in words[1:5]]
            except ValueError:
                raise GridError(f"{path}: cannot parse '{line.strip()}'")
            pins.setdefault(macro, []).append((layer, *corners))
    return pins


def add_pins(wires, pins, placements, dbu):
    """Pin rectangles of every placed macro as wires along their long side."""
    for name, master, x, y, orient in placements:
        if master not in pins:
            continue
        if orient != "N":
            raise GridError(f"{name} is placed {orient}, and only N is handled")
        for layer, x0, y0, x1, y1 in pins[master]:
            x0, y0, x1, y1 = (round(value * dbu) for value in (x0, y0, x1, y1))
            x0, x1, y0, y1 = x0 + x, x1 + x, y0 + y, y1 + y
            if x1 - x0 >= y1 - y0:
                wires.setdefault((layer, "h"), []).append(((y0 + y1) // 2, x0, x1, y1 - y0, "macro pin"))
            else:
                wires.setdefault((layer, "v"), []).append(((x0 + x1) // 2, y0, y1, x1 - x0, "macro pin"))


def read_wires(path, net, pins):
    """Wires of one special net by layer, direction and centre line: (from, to, width, shape) in DBU."""
    wires = {}
    placements = []
    dbu = None
    statement = []
    inside = False
    found = False
    try:
        handle = open(path)
    except OSError as error:
        raise GridError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "-" and len(words) > 2 and words[2] in pins and not inside:
                match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if not match:
                    raise GridError(f"{path}: cannot parse the placement of {words[1]}")
                placements.append((words[1], words[2], int(match.group(1)), int(match.group(2)), match.group(3)))
            elif words[0] == "SPECIALNETS":
                inside = True
            elif inside and words[:2] == ["END", "SPECIALNETS"]:
                break
            elif inside:
                if words[0] == "-":
                    statement = words if words[1] == net else None
                    found |= words[1] == net
                elif statement is not None:
                    statement.extend(words)
                if statement and statement[-1] == ";":
                    add_wires(statement, wires)
                    statement = None
    if dbu is None:
        raise GridError(f"{path}: no UNITS")
    if not found:
        raise GridError(f"{path}: no special net {net}")
    add_pins(wires, pins, placements, dbu)
    return dbu, index_wires(wires)


def add_wires(words, wires):
    text = " ".join(words)
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        match = re.match(r"\s*(M\d+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\w+))?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)",
                         part)
        if not match:
            continue
        layer, width, shape, x0, y0, x1, y1 = match.groups()
        width = int(width)
        if not width:
            continue
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        if y0 == y1:
            key, centre, span = (layer, "h"), y0, sorted((x0, x1))
        elif x0 == x1:
            key, centre, span = (layer, "v"), x0, sorted((y0, y1))
        else:
            continue
        wires.setdefault(key, []).append((centre, span[0] - width // 2, span[1] + width // 2, width, (shape or "").lower()))


def index_wires(wires):
    index = {}
    for key, entries in wires.items():
        entries.sort()
        index[key] = ([entry[0] for entry in entries], entries, max(entry[3] for entry in entries))
    return index


def width_of(index, dbu, layer, x0, y0, x1, y1):
    """Widest wire of the layer that holds both nodes, in DBU, with its shape."""
    points = [(round(x0 * dbu), round(y0 * dbu)), (round(x1 * dbu), round(y1 * dbu))]
    # Links across a wide wire count too, so both directions are tried.
    directions = ("v", "h") if x0 == x1 else ("h", "v")
    best = None
    for direction in directions:
        if (layer, direction) not in index:
            continue
        centres, entries, widest = index[(layer, direction)]
        cross = [point[1] if direction == "h" else point[0] for point in points]
        along = [point[0] if direction == "h" else point[1] for point in points]
        first = bisect.bisect_left(centres, min(cross) - widest // 2)
        last = bisect.bisect_right(centres, max(cross) + widest // 2)
        for centre, start, end, width, shape in entries[first:last]:
            if (all(abs(value - centre) <= width // 2 + 1 for value in cross)
                    and start <= min(along) and max(along) <= end and (best is None or width > best[0])):
                best = (width, shape)
    return best


# Current file

def read_currents(path, dbu, wires):
    """Peak of each layer, from every resistor of the file: a straight segment on one layer or a via between two."""
    layers = {}
    try:
        handle = open(path)
    except OSError as error:
        raise GridError(f"cannot read {path}: {error.strerror}")
    with handle:
        first = handle.readline().rstrip("\n")
        if first != HEADER:
            raise GridError(f"{path}:1: header is not '{HEADER}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                below, above = METAL.fullmatch(fields[0]), METAL.fullmatch(fields[3])
                if not (below and above):
                    raise ValueError
                x0, y0, x1, y1, amperes = map(float, fields[1:3] + fields[4:7])
                if amperes < 0:
                    raise ValueError
            except ValueError:
                raise GridError(f"{path}:{number}: cannot parse '{line.strip()[:100]}'")
            first_metal, second_metal = int(below.group(1)), int(above.group(1))
            # The solver also links nodes that lie off the centre line of one wide wire,
            # so a resistor on one layer may run at a slant.
            if first_metal == second_metal:
                if x0 == x1 and y0 == y1:
                    raise GridError(f"{path}:{number}: a resistor of no length '{line.strip()}'")
                name = fields[0]
            elif abs(first_metal - second_metal) == 1:
                name = f"V{min(first_metal, second_metal)}"
            else:
                raise GridError(f"{path}:{number}: a resistor between {fields[0]} and {fields[3]}")

            entry = layers.setdefault(name, {"rows": 0, "slanted": 0, "peak": -1.0, "where": None, "widths": set(),
                                             "shapes": set(), "sized": 0, "density": -1.0, "density_where": None})
            entry["rows"] += 1
            entry["slanted"] += name[0] == "M" and x0 != x1 and y0 != y1
            if amperes > entry["peak"]:
                entry["peak"] = amperes
                entry["where"] = (x0, y0, x1, y1)
            if name[0] == "M" and wires is not None:
                found = width_of(wires, dbu, name, x0, y0, x1, y1)
                if found:
                    width_um = found[0] / dbu
                    entry["sized"] += 1
                    entry["widths"].add(width_um)
                    entry["shapes"].add(found[1])
                    if amperes / width_um > entry["density"]:
                        entry["density"] = amperes / width_um
                        entry["density_where"] = (x0, y0, x1, y1, width_um)
    if not layers:
        raise GridError(f"{path}: no resistor")

    # A file cut at a line end still parses, so the count must match the solver's.
    log = pathlib.Path(path).with_name(pathlib.Path(path).name.replace(".current.csv", ".log"))
    try:
        count = re.search(r"^Number of resistors\s*:\s*(\d+)", log.read_text(), re.M)
    except OSError as error:
        raise GridError(f"cannot read {log}: {error.strerror}")
    if not count:
        raise GridError(f"{log}: no count of resistors")
    rows = sum(entry["rows"] for entry in layers.values())
    if rows != int(count.group(1)):
        raise GridError(f"{path}: {rows} resistors, but the solver's log counts {count.group(1)}")
    return layers


def kind_of(name, entry):
    if name[0] == "V":
        return "via"
    shapes = {"followpin": "rail", "stripe": "strap", "macro pin": "tile pin"}
    kinds = sorted({shapes.get(shape, shape or "wire") for shape in entry["shapes"]})
    return " and ".join(kinds) if kinds else "segment"


def figure(value, digits):
    return f"{value:.{digits}f}" if value >= 0 else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run_folder", help="sign-off run folder that holds ir/")
    parser.add_argument("--def", dest="def_file",
                        help="the level's final DEF, for the width of each segment (default: layout/final.def of the run)")
    parser.add_argument("--no-widths", action="store_true", help="peak currents only")
    parser.add_argument("--lef", nargs="*", default=[], help="abstracts of the macros, for the width of their pins")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--run", default="", help="run name for the table's title")
    parser.add_argument("--csv", help="every figure, one line a rail and layer")
    parser.add_argument("--rst", help="list-table for the integration notes and run records")
    args = parser.parse_args()

    folder = pathlib.Path(args.run_folder) / "ir"
    level = pathlib.Path(args.run_folder).resolve().name
    if not args.no_widths and not args.def_file:
        args.def_file = pathlib.Path(args.run_folder) / "layout" / "final.def"
    try:
        results = {}
        for rail in args.rails:
            pins = {}
            for lef in args.lef:
                pins.update(read_pins(lef, rail))
            dbu, wires = read_wires(args.def_file, rail, pins) if args.def_file else (1000, None)
            results[rail] = read_currents(folder / f"{rail}.current.csv", dbu, wires)
    except GridError as error:
        print(f"grid_current: error: {error}", file=sys.stderr)
        return 1

    names = sorted({name for layers in results.values() for name in layers}, key=layer_order)
    print(f"{level}: peak current of each layer under the virus ({folder})")
    print(f"  {'layer':<6}{'kind':<20}" + "".join(f"{rail + ' mA':>10}{rail + ' mA/um':>12}" for rail in args.rails)
          + "  width um")
    lines = []
    for name in names:
        entries = [results[rail].get(name) for rail in args.rails]
        known = [entry for entry in entries if entry]
        kind = kind_of(name, {"shapes": set().union(*(entry["shapes"] for entry in known))})
        widths = sorted(set().union(*(entry["widths"] for entry in known)))
        width_text = ", ".join(f"{width:g}" for width in widths)
        row = f"  {name:<6}{kind:<20}"
        for entry in entries:
            peak = entry["peak"] * 1e3 if entry else -1
            density = entry["density"] * 1e3 if entry and entry["density"] >= 0 else -1
            row += f"{figure(peak, 4):>10}{figure(density, 3):>12}"
        print(row + f"  {width_text}")
        lines.append((name, kind, entries, width_text))
    for rail in args.rails:
        for name, entry in results[rail].items():
            if name[0] == "M" and args.def_file and entry["sized"] < entry["rows"]:
                print(f"  {rail} {name}: {entry['rows'] - entry['sized']} of {entry['rows']} segments lie on no "
                      f"wire of the DEF, so they have no width")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "rail", "layer", "kind", "resistors", "slanted", "peak_ma", "peak_x0_um", "peak_y0_um",
                             "peak_x1_um", "peak_y1_um", "segments_with_width", "widths_um", "peak_ma_per_um",
                             "density_width_um"])
            for name, kind, entries, width_text in lines:
                for rail, entry in zip(args.rails, entries):
                    if not entry:
                        continue
                    density = entry["density_where"]
                    writer.writerow([level, rail, name, kind, entry["rows"], entry["slanted"],
                                     f"{entry['peak'] * 1e3:.5f}",
                                     *(f"{value:.4f}" for value in entry["where"]),
                                     entry["sized"] if name[0] == "M" else "",
                                     " ".join(f"{width:g}" for width in sorted(entry["widths"])),
                                     f"{entry['density'] * 1e3:.4f}" if density else "",
                                     f"{density[4]:g}" if density else ""])
    if args.rst:
        title = f"Peak grid current of {level} under the virus" + (f", run {args.run}" if args.run else "")
        text = [f".. Generated by {SCRIPT} from {folder}; do not edit.", "",
                f".. list-table:: {title}", "   :header-rows: 1", "",
                "   * - layer", "     - kind", "     - width (um)"]
        for rail in args.rails:
            text += [f"     - {rail} peak (mA)", f"     - {rail} peak per width (mA/um)"]
        for name, kind, entries, width_text in lines:
            text += [f"   * - {name}", f"     - {kind}", f"     - {width_text}"]
            for entry in entries:
                text.append(f"     - {figure(entry['peak'] * 1e3, 3) if entry else ''}")
                text.append(f"     - {figure(entry['density'] * 1e3, 3) if entry and entry['density'] >= 0 else ''}")
        pathlib.Path(args.rst).write_text("\n".join(line.rstrip() for line in text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
