#!/usr/bin/env python3
"""Static IR drop maps and worst nodes from the sign-off command's IR runs."""
import argparse
import csv
import pathlib
import re
import struct
import sys
import zlib

import numpy as np

SCRIPT = "scripts/ir_map.py"

# Tile bands from south to north, with the units that each holds (as in the
# tile floorplan script) and the label drawn beside the map
BANDS = (
    ("input", ("u_input", "u_locator"), "INPUT+LOCATOR", "input register and frame locator"),
    ("mask", ("u_mask",), "MASK GEN", "mask generator"),
    ("prefix", ("u_prefix",), "PREFIX", "compactor, prefix count"),
    ("shifter", ("u_shifter",), "SHIFTER", "compactor, byte shifter"),
    ("assembler", ("u_assembler",), "ASSEMBLER", "partial-word assembler"),
    ("queue", ("u_queue",), "OUTPUT QUEUE", "output queue"),
)

# Cells that are no part of any unit
PHYSICAL = re.compile(r"^(FILLER|TAP_|PHY_EDGE|DECAP)")

# The layout is drawn from many points, so every bin takes the worst drop of
# the points in it and empty bins take that of their neighbours.
BIN_UM = {"tile": 0.54, "top": 1.08}
PIXELS_PER_UM = {"tile": 5, "top": 2}
FILL_STEPS = 3
NEAR_UM = {"tile": 3.0, "top": 6.0}
CORNER_UM = 25.0

# The tile floorplan leaves four rows free along the south and north edges
# for the port buffers, which no band holds.
EDGE_ROWS_UM = 1.08
LEVELS = 24


class MapError(Exception):
    pass


# Input files

def read_voltages(path, rail, supply):
    header = "Instance,Terminal,Layer,X location,Y location,Voltage"
    names, xs, ys, drops = [], [], [], []
    try:
        handle = open(path)
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    with handle:
        first = handle.readline().rstrip("\n")
        if first != header:
            raise MapError(f"{path}:1: header is not '{header}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6 or not re.fullmatch(r"M\d+", fields[2]):
                    raise ValueError
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise MapError(f"{path}:{number}: cannot parse '{line.strip()[:100]}'")
            names.append(fields[0])
            xs.append(x)
            ys.append(y)
            drops.append(supply - volts if rail == "VDD" else volts)
    if not names:
        raise MapError(f"{path}: no node")
    return names, np.array(xs), np.array(ys), np.array(drops) * 1e3


def read_script(path):
    """Supply and feed boxes (layer and DBU) of one rail's IR script."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"', text, re.M)
    net = re.search(r'^set ::so::net "(\S+)"', text, re.M)
    sources = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if not (volts and net and sources):
        raise MapError(f"{path}: no supply, net or sources line")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources.group(1))
    if not boxes or len(boxes) != sources.group(1).count('[list "') // 2:
        raise MapError(f"{path}: cannot parse the sources line")
    return net.group(1), float(volts.group(1)), [(layer, *map(int, corners)) for layer, *corners in boxes]


def read_power(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^Total power\s*:\s*([0-9.eE+-]+)\s*W", text, re.M)
    if not match:
        raise MapError(f"{path}: no total power line")
    return float(match.group(1))


def read_def(path):
    """Units, die, rows and placed components of a DEF file."""
    units = die = None
    rows = []
    components = []
    section = None
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    section = None
                    continue
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                     statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name.replace("\\", ""), master, int(x), int(y), orient))
                    statement = ""
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers[:4]
            elif words[0] == "ROW":
                rows.append(int(words[4]))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] in ("PINS", "SPECIALNETS", "NETS"):
                break
    if units is None or die is None or not components:
        raise MapError(f"{path}: no UNITS, DIEAREA or placed COMPONENTS")
    return {"dbu": units, "die": [value / units for value in die],
            "rows": sorted(set(rows)), "components": components}


def read_macros(path):
    sizes = {}
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))
    if not sizes:
        raise MapError(f"{path}: no MACRO with a SIZE")
    return sizes


# Floorplan of each level

def unit_of(name):
    return name.split(".")[0] if "." in name else None


def tile_bands(layout):
    """Band edges in um, each between two bands where the fewest cells fall on the wrong side."""
    dbu = layout["dbu"]
    heights = {band: [] for band, *_ in BANDS}
    owner = {unit: band for band, units, *_ in BANDS for unit in units}
    for name, _, _, y, _ in layout["components"]:
        band = owner.get(unit_of(name))
        if band:
            heights[band].append(y / dbu)
    for band, values in heights.items():
        if not values:
            raise MapError(f"no placed cell of band {band}")
    rows = np.array(layout["rows"]) / dbu
    pitch = float(np.min(np.diff(rows))) if len(rows) > 1 else 0.27
    edges = [float(rows[0])]
    for index in range(1, len(BANDS)):
        south = np.sort(np.concatenate([heights[band] for band, *_ in BANDS[:index]]))
        north = np.sort(np.concatenate([heights[band] for band, *_ in BANDS[index:]]))
        wrong = (len(south) - np.searchsorted(south, rows, "left")) + np.searchsorted(north, rows, "left")
        best = np.nonzero(wrong == wrong.min())[0]
        edge = float(rows[best[len(best) // 2]])
        edges.append(max(edge, edges[-1]))
    edges.append(float(rows[-1]) + pitch)
    return [(band, edges[index], edges[index + 1], label, text)
            for index, (band, _, label, text) in enumerate(BANDS)]


def top_blocks(layout, macros):
    dbu = layout["dbu"]
    blocks = []
    for name, master, x, y, orient in layout["components"]:
        if master in macros:
            width, height = macros[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((name, x / dbu, y / dbu, x / dbu + width, y / dbu + height))
    if not blocks:
        raise MapError("no hardened tile placed in the top DEF")
    return sorted(blocks, key=lambda block: block[1])


def unit_cells(layout):
    dbu = layout["dbu"]
    kept = [(name, x / dbu, y / dbu) for name, master, x, y, _ in layout["components"]
            if not PHYSICAL.match(name) and unit_of(name)]
    names = [unit_of(name) for name, _, _ in kept]
    return names, np.array([x for _, x, _ in kept]), np.array([y for _, _, y in kept])


def nearby_unit(cells, x, y, radius):
    names, xs, ys = cells
    close = np.nonzero((xs - x) ** 2 + (ys - y) ** 2 <= radius ** 2)[0]
    if not len(close):
        return f"no unit cell within {radius:g} um"
    counts = {}
    for index in close:
        counts[names[index]] = counts.get(names[index], 0) + 1
    ranked = sorted(counts.items(), key=lambda item: -item[1])[:3]
    shares = ", ".join(f"{unit} {count}" for unit, count in ranked)
    return f"{ranked[0][0]} ({shares} of {len(close)} unit cells within {radius:g} um)"


def tile_region(bands, y):
    for band, south, north, _, text in bands:
        if south <= y < north:
            edge = ""
            if y >= bands[-1][2] - EDGE_ROWS_UM or y < bands[0][1] + EDGE_ROWS_UM:
                edge = ", in the port buffer rows at the die edge"
            return f"{text} band ({south:.2f} to {north:.2f} um){edge}"
    return "outside the rows"


def top_region(blocks, die, x, y):
    west, south, east, north = die
    corner = ""
    near_x = "west" if x - west <= CORNER_UM else "east" if east - x <= CORNER_UM else None
    near_y = "south" if y - south <= CORNER_UM else "north" if north - y <= CORNER_UM else None
    if near_x and near_y:
        corner = f", {near_y}-{near_x} corner"
    for name, x0, y0, x1, y1 in blocks:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"tile {name}{corner}"
    tiles_south = min(block[2] for block in blocks)
    tiles_north = max(block[4] for block in blocks)
    if y < tiles_south:
        under = [name for name, x0, _, x1, _ in blocks if x0 <= x <= x1]
        if x < blocks[0][1]:
            where = "west end, west of the first tile"
        elif under:
            where = f"below {under[0]}"
        else:
            where = "below a channel"
        return f"strip, {where}{corner}"
    if y > tiles_north:
        return f"band above the tiles{corner}"
    if x < blocks[0][1]:
        return f"west margin{corner}"
    if x > blocks[-1][3]:
        return f"east margin{corner}"
    for left, right in zip(blocks, blocks[1:]):
        if left[3] < x < right[1]:
            return f"channel between {left[0]} and {right[0]}{corner}"
    return f"between the tiles{corner}"


# Drawing

FONT = {
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12), "A": (14, 17, 17, 17, 31, 17, 17), "B": (30, 17, 17, 30, 17, 17, 30),
    "C": (14, 17, 16, 16, 16, 17, 14), "D": (28, 18, 17, 17, 17, 18, 28), "E": (31, 16, 16, 30, 16, 16, 31),
    "F": (31, 16, 16, 30, 16, 16, 16), "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17),
    "I": (14, 4, 4, 4, 4, 4, 14), "J": (7, 2, 2, 2, 2, 18, 12), "K": (17, 18, 20, 24, 20, 18, 17),
    "L": (16, 16, 16, 16, 16, 16, 31), "M": (17, 27, 21, 21, 17, 17, 17), "N": (17, 17, 25, 21, 19, 17, 17),
    "O": (14, 17, 17, 17, 17, 17, 14), "P": (30, 17, 17, 30, 16, 16, 16), "Q": (14, 17, 17, 17, 21, 18, 13),
    "R": (30, 17, 17, 30, 20, 18, 17), "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4),
    "U": (17, 17, 17, 17, 17, 17, 14), "V": (17, 17, 17, 17, 17, 10, 4), "W": (17, 17, 17, 21, 21, 21, 10),
    "X": (17, 17, 10, 4, 10, 17, 17), "Y": (17, 17, 17, 10, 4, 4, 4), "Z": (31, 1, 2, 4, 8, 16, 31),
    " ": (0, 0, 0, 0, 0, 0, 0), ".": (0, 0, 0, 0, 0, 12, 12), ",": (0, 0, 0, 0, 12, 4, 8),
    "-": (0, 0, 0, 31, 0, 0, 0), "+": (0, 4, 4, 31, 4, 4, 0), ":": (0, 12, 12, 0, 12, 12, 0),
    "%": (24, 25, 2, 4, 8, 19, 3), "(": (2, 4, 8, 8, 8, 4, 2), ")": (8, 4, 2, 2, 2, 4, 8),
    "/": (0, 1, 2, 4, 8, 16, 0), "=": (0, 0, 31, 0, 31, 0, 0), "_": (0, 0, 0, 0, 0, 0, 31),
    "<": (2, 4, 8, 16, 8, 4, 2), ">": (8, 4, 2, 1, 2, 4, 8), "?": (14, 17, 1, 2, 4, 0, 4),
}
BLACK = (0, 0, 0)
WHITE = (255, 255, 255)
EMPTY = (222, 222, 222)
FEED = (200, 0, 160)

# Dark blue through green and yellow to dark red
RAMP = ((48, 18, 59), (64, 94, 220), (40, 170, 240), (30, 210, 170), (110, 245, 90),
        (210, 230, 50), (250, 170, 40), (230, 90, 20), (160, 20, 5))


def colours(fractions):
    steps = np.clip(np.floor(fractions * LEVELS), 0, LEVELS - 1) / (LEVELS - 1)
    anchors = np.array(RAMP, dtype=float)
    position = steps * (len(RAMP) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(RAMP) - 1)
    blend = (position - low)[..., None]
    return np.rint(anchors[low] * (1 - blend) + anchors[high] * blend).astype(np.uint8)


def text_width(text, scale):
    return len(text) * 6 * scale


def draw_text(image, x, y, text, colour=BLACK, scale=2, backing=None):
    if backing is not None:
        box(image, x - scale, y - scale, x + text_width(text, scale), y + 8 * scale, backing)
    for index, char in enumerate(text.upper()):
        rows = FONT.get(char, FONT["?"])
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (16 >> column):
                    left = x + (index * 6 + column) * scale
                    top = y + row * scale
                    image[max(top, 0):max(top + scale, 0), max(left, 0):max(left + scale, 0)] = colour


def box(image, x0, y0, x1, y1, colour):
    height, width = image.shape[:2]
    x0, x1 = sorted((int(round(x0)), int(round(x1))))
    y0, y1 = sorted((int(round(y0)), int(round(y1))))
    image[max(y0, 0):min(y1, height), max(x0, 0):min(x1, width)] = colour


def outline(image, x0, y0, x1, y1, colour, thickness=1):
    box(image, x0, y0, x1, y0 + thickness, colour)
    box(image, x0, y1 - thickness, x1, y1, colour)
    box(image, x0, y0, x0 + thickness, y1, colour)
    box(image, x1 - thickness, y0, x1, y1, colour)


def write_png(path, image, notes):
    height, width = image.shape[:2]
    packed = (image[..., 0].astype(np.uint32) << 16) | (image[..., 1].astype(np.uint32) << 8) | image[..., 2]
    palette, indices = np.unique(packed, return_inverse=True)
    if len(palette) <= 256:
        kind = 3
        pixels = indices.reshape(height, width).astype(np.uint8)
    else:
        kind = 2
        pixels = image.reshape(height, width * 3)
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    parts = [b"\x89PNG\r\n\x1a\n", chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, kind, 0, 0, 0))]
    if kind == 3:
        table = b"".join(struct.pack("BBB", (value >> 16) & 255, (value >> 8) & 255, value & 255)
                         for value in palette.tolist())
        parts.append(chunk(b"PLTE", table))
    for key, value in notes.items():
        parts.append(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1", "replace")))
    parts.append(chunk(b"IDAT", zlib.compress(raw, 9)))
    parts.append(chunk(b"IEND", b""))
    pathlib.Path(path).write_bytes(b"".join(parts))


def raster(xs, ys, drops, die, bin_um):
    west, south, east, north = die
    columns = int(np.ceil((east - west) / bin_um))
    lines = int(np.ceil((north - south) / bin_um))
    grid = np.full((lines, columns), -np.inf)
    column = np.clip(((xs - west) / bin_um).astype(int), 0, columns - 1)
    line = np.clip(((ys - south) / bin_um).astype(int), 0, lines - 1)
    np.maximum.at(grid, (line, column), drops)
    for _ in range(FILL_STEPS):
        empty = np.isneginf(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=-np.inf)
        neighbours = np.max([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]], axis=0)
        grid[empty] = neighbours[empty]
    return grid


def nice_step(span):
    for step in (0.1, 0.2, 0.25, 0.5, 1.0, 2.0, 2.5, 5.0, 10.0):
        if span / step <= 6:
            return step
    return span / 5


def draw(args, level, xs, ys, drops, layout, sources, worst, extra):
    die = layout["die"]
    west, south, east, north = die
    scale = PIXELS_PER_UM[level]
    map_width = int(np.ceil((east - west) * scale))
    map_height = int(np.ceil((north - south) * scale))
    label_column = 170 if level == "tile" else 0
    left, top = 30, 70
    lines = extra["caption"]
    width = max(left + map_width + 30 + label_column,
                max(text_width(line, 2) for line in lines + [extra["title"]]) + 2 * left,
                text_width(extra["subtitle"], 1) + 2 * left, 560)
    height = top + map_height + 110 + 22 * len(lines) + 20
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def pixel(x, y):
        return left + (x - west) * scale, top + (north - y) * scale

    # Drop field
    peak = max(float(worst["drop"]), 1e-9)
    grid = raster(xs, ys, drops, die, BIN_UM[level])
    rows = ((north - (np.arange(map_height) + 0.5) / scale - south) / BIN_UM[level]).astype(int)
    cols = ((np.arange(map_width) + 0.5) / scale / BIN_UM[level]).astype(int)
    rows = np.clip(rows, 0, grid.shape[0] - 1)
    cols = np.clip(cols, 0, grid.shape[1] - 1)
    field = grid[rows][:, cols]
    painted = colours(np.where(np.isneginf(field), 0, field) / peak)
    painted[np.isneginf(field)] = EMPTY
    image[top:top + map_height, left:left + map_width] = painted

    # Tiles in the top, each at the drop of its own supply node
    for name, x0, y0, x1, y1, node_drop in extra.get("blocks", []):
        px0, py1 = pixel(x0, y0)
        px1, py0 = pixel(x1, y1)
        tint = colours(np.array([node_drop / peak]))[0]
        box(image, px0, py0, px1, py1, tuple(int(value) for value in (tint // 2 + 127)))
        for offset in range(0, int(px1 - px0) + int(py1 - py0), 14):
            for step in range(0, int(py1 - py0)):
                column = int(px0) + offset - step
                if px0 <= column < px1:
                    image[int(py0) + step, column] = tint
        outline(image, px0, py0, px1, py1, BLACK, 2)
        label_y = int(pixel(0, (y0 + y1) / 2 + 30)[1])
        draw_text(image, int(px0) + 8, label_y, name.replace("u_tile_", "TILE "), BLACK, 2, WHITE)
        draw_text(image, int(px0) + 8, label_y + 22, f"{node_drop:.2f} MV", BLACK, 2, WHITE)
    if "blocks" in extra:
        tiles_south = min(block[2] for block in extra["blocks"])
        tiles_north = max(block[4] for block in extra["blocks"])
        for y in (tiles_south, tiles_north):
            box(image, left, pixel(0, y)[1], left + map_width, pixel(0, y)[1] + 1, BLACK)
        strip_x, strip_y = pixel((west + east) / 2, (south + tiles_south) / 2)
        draw_text(image, int(strip_x) - text_width("STRIP", 2) // 2, int(strip_y) - 7, "STRIP", BLACK, 2, WHITE)

    # Tile bands
    for band, band_south, band_north, label, _ in extra.get("bands", []):
        y_pixel = pixel(0, band_south)[1]
        if band != BANDS[0][0]:
            box(image, left - 6, y_pixel, left + map_width + 6, y_pixel + 1, BLACK)
        middle = (pixel(0, band_south)[1] + pixel(0, band_north)[1]) / 2
        draw_text(image, left + map_width + 14, int(middle) - 7, label, BLACK, 2)

    outline(image, left - 1, top - 1, left + map_width + 1, top + map_height + 1, BLACK, 2)

    # Feeds: pads as boxes, pin straps and edge pins as ticks outside the die
    dbu = layout["dbu"]
    for x0, y0, x1, y1 in extra["pads"]:
        px0, py1 = pixel(x0, y0)
        px1, py0 = pixel(x1, y1)
        outline(image, px0 - 2, py0 - 2, px1 + 2, py1 + 2, BLACK, 2)
    for _, x0, y0, x1, y1 in sources:
        x0, y0, x1, y1 = x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu
        if y1 - y0 >= 4:
            px0, py1 = pixel(x0, y0)
            px1, py0 = pixel(x1, y1)
            box(image, px0, py0, max(px1, px0 + 1), py1, BLACK)
            continue
        middle_x, middle_y = pixel((x0 + x1) / 2, (y0 + y1) / 2)
        if x1 - x0 > 10:
            box(image, left - 12, middle_y - 1, left - 3, middle_y + 2, FEED)
            box(image, left + map_width + 3, middle_y - 1, left + map_width + 12, middle_y + 2, FEED)
        elif (y0 + y1) / 2 < (south + north) / 2:
            box(image, middle_x - 1, top + map_height + 3, middle_x + 2, top + map_height + 12, FEED)
        else:
            box(image, middle_x - 1, top - 12, middle_x + 2, top - 3, FEED)

    # Worst node
    wx, wy = pixel(worst["x"], worst["y"])
    wx, wy = int(round(wx)), int(round(wy))
    for radius, colour in ((11, WHITE), (9, BLACK)):
        angles = np.linspace(0, 2 * np.pi, 180)
        for thickness in range(2):
            cx = np.rint(wx + (radius - thickness) * np.cos(angles)).astype(int)
            cy = np.rint(wy + (radius - thickness) * np.sin(angles)).astype(int)
            keep = (cx >= 0) & (cx < width) & (cy >= 0) & (cy < height)
            image[cy[keep], cx[keep]] = colour
    box(image, wx - 16, wy - 1, wx + 17, wy + 2, BLACK)
    box(image, wx - 1, wy - 16, wx + 2, wy + 17, BLACK)
    tag = f"WORST {worst['drop']:.2f} MV"
    tag_x = wx + 16 if wx + 16 + text_width(tag, 2) < width - 4 else wx - 16 - text_width(tag, 2)
    tag_y = min(max(wy + 14, top + 4), top + map_height - 20)
    if wy > top + map_height - 40:
        tag_y = top + map_height + 16
    draw_text(image, tag_x, tag_y, tag, BLACK, 2, WHITE)

    # Title, scale and caption
    draw_text(image, left, 14, extra["title"], BLACK, 2)
    draw_text(image, left, 38, extra["subtitle"], BLACK, 1)
    bar_top = top + map_height + 44
    bar_width = min(map_width, 480)
    step = nice_step(peak)
    fractions = (np.arange(bar_width) + 0.5) / bar_width
    image[bar_top:bar_top + 18, left:left + bar_width] = colours(fractions)[None, :, :]
    outline(image, left - 1, bar_top - 1, left + bar_width + 1, bar_top + 19, BLACK, 1)
    ticks = list(np.arange(0, peak + 1e-9, step))
    for value in ticks + [peak]:
        x = left + int(round(value / peak * (bar_width - 1)))
        box(image, x, bar_top + 18, x + 1, bar_top + 24, BLACK)
        if value == peak or peak - value > step * 0.45:
            label = f"{value:.2f}"
            draw_text(image, x - text_width(label, 1) // 2, bar_top + 27, label, BLACK, 1)
    draw_text(image, left + bar_width + 12, bar_top + 3, "MV DROP", BLACK, 2)
    for index, line in enumerate(lines):
        draw_text(image, left, bar_top + 46 + 22 * index, line, BLACK, 2)

    notes = {
        "Title": extra["title"],
        "Software": SCRIPT,
        "Comment": f"Generated by {SCRIPT} from {args.run_folder}; do not edit",
        "Source": extra["source"],
    }
    write_png(args.out, image, notes)


def cluster_pads(sources, dbu):
    """16 um pads as the bounding boxes of the strap pieces that feed inside them."""
    pieces = sorted((y0, y1, x0, x1) for _, x0, y0, x1, y1 in sources
                    if (y1 - y0) / dbu >= 4 or (x1 - x0) / dbu >= 4)
    pads = []
    for y0, y1, x0, x1 in pieces:
        if (x1 - x0) / dbu > 30 or (y1 - y0) / dbu > 30:
            continue
        for pad in pads:
            if pad[1] == y0 and pad[3] == y1 and x0 - pad[2] <= 6 * dbu:
                pad[2] = max(pad[2], x1)
                break
        else:
            pads.append([x0, y0, x1, y1])
    return [(x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu) for x0, y0, x1, y1 in pads]


def run(args):
    level, rail = args.level, args.rail
    folder = pathlib.Path(args.run_folder) / "ir"
    net, supply, sources = read_script(folder / f"{rail}.tcl")
    if net != rail:
        raise MapError(f"{folder / (rail + '.tcl')}: the script is for net {net}")
    names, xs, ys, drops = read_voltages(folder / f"{rail}.voltage.csv", rail, supply)
    watts = read_power(folder / f"{rail}.log")
    layout = read_def(args.def_file or pathlib.Path(args.run_folder) / "layout" / "final.def")
    cells = unit_cells(layout)

    # A file cut at a line end still parses, so every instance must have its node.
    present = {name.replace("\\", "") for name in names}
    missing = [name for name, *_ in layout["components"] if name not in present]
    if missing:
        raise MapError(f"{folder / (rail + '.voltage.csv')}: no node for {len(missing)} of "
                       f"{len(layout['components'])} placed instances, such as {missing[0]}")
    die = layout["die"]
    dbu = layout["dbu"]

    extra = {"pads": cluster_pads(sources, dbu)}
    is_node = np.ones(len(names), dtype=bool)
    if level == "tile":
        extra["bands"] = tile_bands(layout)
        locate = lambda x, y: tile_region(extra["bands"], y)
    else:
        blocks = top_blocks(layout, read_macros(args.lef))
        index = {name: position for position, name in enumerate(names)}
        extra["blocks"] = []
        for name, x0, y0, x1, y1 in blocks:
            if name not in index:
                raise MapError(f"no supply node of {name} in the {rail} voltage file")
            extra["blocks"].append((name, x0, y0, x1, y1, float(drops[index[name]])))
            is_node[index[name]] = False
        locate = lambda x, y: top_region(blocks, die, x, y)

    # Nodes tie at the file's microvolt, so a logic cell is named before fill.
    tied = np.nonzero(drops >= drops.max() - 5e-4)[0]
    logic = [index for index in tied if not PHYSICAL.match(names[index])]
    position = int(logic[0] if logic else tied[0])
    worst = {"drop": float(drops[position]), "x": float(xs[position]), "y": float(ys[position]),
             "instance": names[position]}
    worst["pct"] = 100 * worst["drop"] / (supply * 1e3)
    worst["region"] = locate(worst["x"], worst["y"])
    worst["unit"] = nearby_unit(cells, worst["x"], worst["y"], NEAR_UM[level])

    design = f"carvel_{level}"
    run_name = f"RUN {args.run}" if args.run else f"FOLDER {args.run_folder}"
    feeds = (f"{len(extra['pads'])} {sources[0][0]} PADS (BOXES, FED ON THE BARS)" if extra["pads"] else
             f"{len(sources)} {sources[0][0]} PIN STRAPS")
    edge_feeds = sum(1 for _, x0, y0, x1, y1 in sources if (y1 - y0) / dbu < 4 and (x1 - x0) / dbu < 4)
    if edge_feeds:
        feeds += f", {edge_feeds} EDGE PINS (TICKS)"
    elif not extra["pads"]:
        feeds += " (TICKS AT THE DIE EDGES)"
    extra["title"] = f"{design} {rail} static drop, {run_name}"
    what = f"{supply:g} V - NODE VOLTAGE" if rail == "VDD" else "NODE VOLTAGE"
    extra["subtitle"] = (f"DROP = {what} AT {watts * 1e3:.1f} MW, ONE BIN = {BIN_UM[level]:g} UM "
                         f"(WORST NODE IN THE BIN, GREY: NO NODE), {len(names):,} NODES, "
                         f"DIE {die[2] - die[0]:.1f} X {die[3] - die[1]:.1f} UM")
    extra["caption"] = [
        f"WORST {worst['drop']:.2f} MV ({worst['pct']:.3f}% OF {supply:g} V) AT ({worst['x']:.2f}, {worst['y']:.2f}) UM",
        f"NODE OF {worst['instance']}",
        f"FED AT {feeds}, {supply:g} V" if rail == "VDD" else f"FED AT {feeds}, 0 V",
        f"GENERATED BY {SCRIPT} FROM {args.run_folder}",
    ]
    if level == "top":
        extra["caption"].insert(3, "TILES: DROP AT THEIR SUPPLY NODE IN THE TOP RUN (HATCHED)")
    extra["source"] = str(folder)
    draw(args, level, xs[is_node], ys[is_node], drops[is_node], layout, sources, worst, extra)

    if level == "tile":
        for band, band_south, band_north, _, text in extra["bands"]:
            print(f"  band {band:<9} {band_south:7.2f} to {band_north:7.2f} um  {text}")
    else:
        for name, *_, node_drop in extra["blocks"]:
            print(f"  {name} supply node {node_drop:.3f} mV")
    print(f"{design} {rail}: worst {worst['drop']:.3f} mV ({worst['pct']:.3f}% of {supply:g} V) "
          f"at ({worst['x']:.3f}, {worst['y']:.3f}) um, node of {worst['instance']}")
    print(f"  under it: {worst['region']}; nearest unit {worst['unit']}")
    print(f"  map: {args.out}")
    if args.record:
        with open(args.record, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "rail", "drop_mv", "drop_pct", "supply_v", "x_um", "y_um", "instance",
                             "region", "unit", "folder"])
            writer.writerow([level, rail, f"{worst['drop']:.4f}", f"{worst['pct']:.4f}", f"{supply:g}",
                             f"{worst['x']:.4f}", f"{worst['y']:.4f}", worst["instance"], worst["region"],
                             worst["unit"], str(folder)])


def combine(args):
    """Tile and top drops of each rail added, scaled from virus power, against the limit."""
    worst = {}
    for path in args.records:
        try:
            with open(path, newline="") as handle:
                rows = list(csv.DictReader(handle))
        except OSError as error:
            raise MapError(f"cannot read {path}: {error.strerror}")
        if len(rows) != 1 or rows[0].get("level") not in ("tile", "top"):
            raise MapError(f"{path}: not one record of a tile or top run")
        row = rows[0]
        try:
            worst[(row["level"], row["rail"])] = (float(row["drop_mv"]), float(row["supply_v"]))
        except (KeyError, ValueError):
            raise MapError(f"{path}: cannot parse the record")
    rails = sorted({rail for _, rail in worst})
    limit_rows = []
    failed = False
    for rail in rails:
        if ("tile", rail) not in worst or ("top", rail) not in worst:
            raise MapError(f"{rail}: needs one tile and one top record")
        tile, supply = worst[("tile", rail)]
        top, _ = worst[("top", rail)]
        limit = args.limit_pct / 100 * supply * 1e3
        total = args.factor * (tile + top)
        verdict = "pass" if total <= limit else "FAIL"
        failed |= verdict != "pass"
        limit_rows.append((rail, tile, top, tile + top, total, limit, verdict))
        print(f"{rail}: {args.factor:g} x ({tile:.3f} + {top:.3f}) mV = {total:.2f} mV against "
              f"{args.limit_pct:g}% of {supply:g} V = {limit:.1f} mV: {verdict}")
    if args.rst:
        text = [
            ".. Generated by scripts/ir_map.py combine; do not edit.",
            "",
            ".. list-table:: Worst static drop of both levels added",
            "   :header-rows: 1",
            "",
            "   * - rail",
            "     - tile (mV)",
            "     - top (mV)",
            "     - sum at virus power (mV)",
            f"     - sum at {args.factor:g} times (mV)",
            "     - limit (mV)",
            "     - verdict",
        ]
        for rail, tile, top, virus, total, limit, verdict in limit_rows:
            text += [f"   * - {rail}", f"     - {tile:.2f}", f"     - {top:.2f}", f"     - {virus:.2f}",
                     f"     - {total:.2f}", f"     - {limit:.1f}", f"     - {verdict}"]
        pathlib.Path(args.rst).write_text("\n".join(text) + "\n")
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw", help="map and worst node of one level and rail")
    drawing.add_argument("level", choices=("tile", "top"))
    drawing.add_argument("rail", choices=("VDD", "VSS"))
    drawing.add_argument("run_folder", help="sign-off run folder that holds ir/")
    drawing.add_argument("--def", dest="def_file", help="the level's final DEF (default: layout/final.def of the run)")
    drawing.add_argument("--lef", help="abstract of the tile, for the top")
    drawing.add_argument("--run", default="", help="run name printed in the title")
    drawing.add_argument("--out", required=True, help="PNG to write")
    drawing.add_argument("--record", help="CSV of the worst node, for combine")
    adding = commands.add_parser("combine", help="both levels added, at a multiple of virus power")
    adding.add_argument("records", nargs="+")
    adding.add_argument("--factor", type=float, default=1.25)
    adding.add_argument("--limit-pct", type=float, default=3.0)
    adding.add_argument("--rst", help="table to write")
    args = parser.parse_args()
    try:
        if args.command == "draw":
            if args.level == "top" and not args.lef:
                parser.error("the top needs --lef for the size of its tiles")
            run(args)
            return 0
        return 0 if combine(args) else 1
    except MapError as error:
        print(f"ir_map: error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
