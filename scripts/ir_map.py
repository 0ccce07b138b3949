#!/usr/bin/env python3
import argparse
import csv
import math
import os
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy

import lefdef

ROOT = Path(__file__).resolve().parent.parent
TECH_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
LEVELS = ("fcm_partition", "horst_fcm")
PARTITION = "fcm_partition"
CLOCK_PORT = "clk"
FILLER = "FILLER_"
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# The locked shares hold at the workload's power. The specification judges
# every rail at 1.25 times that power, where both levels together get 2%.
MARGIN = 1.25
TOTAL_PCT = 2.0

# hot spots
RADIUS_UM = 150.0
# the grid's top layer, whose routing blockage marks the fuse bank keep-out
KEEPOUT_LAYER = "TopMetal2"
PEAKS_SHOWN = 5
HOT_SHOWN = 20

# picture
MAP_WIDTH_PX = 960
# VDD and VSS rails alternate every 3.78 um row, so a bin must span two rows
MIN_BIN_UM = 10.0
EMPTY = (225, 225, 225)
OUTLINE = (0, 0, 0)
PARTITION_OUTLINE = (90, 90, 90)
RAMP = [(0.0, (20, 30, 120)), (0.25, (30, 120, 220)), (0.5, (40, 190, 120)),
        (0.75, (240, 210, 40)), (1.0, (200, 30, 30))]

failures = []


def judge(ok, item, figure):
    print(f"{'pass' if ok else 'FAIL'}  {item}: {figure}")
    if not ok:
        failures.append(item)


def cannot_run(message):
    print(f"ERROR  {message}")
    print("result: cannot run, so the check fails")
    sys.exit(2)


def level_share_pct(name):
    path = ROOT / "signoff" / f"{name}.limits.toml"
    try:
        limits = tomllib.loads(path.read_text())
        return limits["limits"]["ir_drop_pct"] * MARGIN
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        cannot_run(f"{path} gives no ir_drop_pct ({error})")


def read_layout(path, sections):
    for needed in (path, TECH_LEF):
        if not needed.is_file():
            cannot_run(f"{needed} is missing")
    try:
        layout = lefdef.load(path, [TECH_LEF], masters=False, sections=sections)
    except (lefdef.ParseError, OSError) as error:
        cannot_run(str(error))
    if layout.design is None or layout.die is None:
        cannot_run(f"{path} has no DESIGN or DIEAREA")
    return layout


def read_voltages(path):
    if not path.is_file():
        cannot_run(f"{path} is missing")
    names, terminals, xs, ys, volts = [], [], [], [], []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            cannot_run(f"{path}:1: header is not {','.join(HEADER)}")
        for row in reader:
            if len(row) != len(HEADER):
                cannot_run(f"{path}:{reader.line_num}: {len(row)} fields, not {len(HEADER)}")
            try:
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                cannot_run(f"{path}:{reader.line_num}: location or voltage is not a number")
            if not all(math.isfinite(v) for v in (x, y, volt)):
                cannot_run(f"{path}:{reader.line_num}: location or voltage is not finite")
            names.append(row[0])
            terminals.append(row[1])
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        cannot_run(f"{path} holds no voltage")
    return names, terminals, numpy.array(xs), numpy.array(ys), numpy.array(volts)


class Rail:
    def __init__(self, path, supply, scale):
        self.names, self.terminals, self.x, self.y, volts = read_voltages(path)
        self.ground = numpy.median(volts) < supply / 2
        self.drop = (volts if self.ground else supply - volts) * scale
        self.worst = int(numpy.argmax(self.drop))
        self.cells = numpy.array([not name.startswith(FILLER) for name in self.names])

    # filler cells sit on the rails and tell nothing about the load, so the
    # nearest other cell is named with them
    def place(self, index):
        text = f"({self.x[index]:.2f}, {self.y[index]:.2f}) um, {self.names[index]} {self.terminals[index]}"
        if self.cells[index] or not self.cells.any():
            return text
        distance = numpy.hypot(self.x - self.x[index], self.y - self.y[index])
        nearest = int(numpy.argmin(numpy.where(self.cells, distance, numpy.inf)))
        return f"{text}, nearest cell {self.names[nearest]} at {distance[nearest]:.1f} um"


def mv(volts):
    return f"{volts * 1000:.3f} mV"


# worst drop of each bin, and the row that gives it
def bin_map(rail, die, bin_um):
    columns = max(1, math.ceil((die[2] - die[0]) / bin_um))
    rows = max(1, math.ceil((die[3] - die[1]) / bin_um))
    column = numpy.clip(((rail.x - die[0]) / bin_um).astype(int), 0, columns - 1)
    row = numpy.clip(((rail.y - die[1]) / bin_um).astype(int), 0, rows - 1)
    key = row * columns + column
    order = numpy.lexsort((rail.drop, key))
    sorted_keys = key[order]
    last = numpy.append(sorted_keys[1:] != sorted_keys[:-1], True)
    chosen = order[last]
    grid = numpy.full(rows * columns, -numpy.inf)
    owner = numpy.full(rows * columns, -1)
    grid[key[chosen]] = rail.drop[chosen]
    owner[key[chosen]] = chosen
    return grid.reshape(rows, columns), owner.reshape(rows, columns)


# A bin is a peak when nothing within the radius is higher. Ties on a plateau
# are thinned afterwards, so that each peak is named once.
def find_peaks(rail, grid, owner, bin_um, radius_um):
    reach = max(1, int(radius_um / bin_um))
    padded = numpy.pad(grid, reach, constant_values=-numpy.inf)
    rows, columns = grid.shape
    across = numpy.max([padded[:, shift:shift + columns] for shift in range(2 * reach + 1)], axis=0)
    window = numpy.max([across[shift:shift + rows, :] for shift in range(2 * reach + 1)], axis=0)
    candidates = numpy.flatnonzero((grid == window) & numpy.isfinite(grid))
    candidates = candidates[numpy.argsort(-grid.flat[candidates], kind="stable")]
    peaks = []
    for cell in candidates:
        index = owner.flat[cell]
        if all(math.hypot(rail.x[index] - rail.x[other], rail.y[index] - rail.y[other]) > radius_um
               for other in peaks):
            peaks.append(int(index))
    return peaks


# 5 x 7 glyphs for the labels
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "%": "11000 11001 00010 00100 01000 10011 00011",
    "-": "00000 00000 00000 11111 00000 00000 00000", ":": "00000 01100 01100 00000 01100 01100 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111", " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10001 10001", "x": "00000 00000 10001 01010 00100 01010 10001",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
}


def draw_text(image, left, top, text, size, colour=(0, 0, 0)):
    for position, char in enumerate(text):
        glyph = GLYPHS.get(char) or GLYPHS.get(char.upper()) or GLYPHS[" "]
        for row, bits in enumerate(glyph.split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * size
                    x = left + (position * 6 + column) * size
                    image[y:y + size, x:x + size] = colour
    return len(text) * 6 * size


def draw_box(image, left, top, right, bottom, colour):
    image[top, left:right + 1] = colour
    image[bottom, left:right + 1] = colour
    image[top:bottom + 1, left] = colour
    image[top:bottom + 1, right] = colour


def ramp(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0)
    colours = numpy.zeros(fraction.shape + (3,))
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        inside = (fraction >= low) & (fraction <= high)
        weight = ((fraction - low) / (high - low))[..., None]
        blend = numpy.array(low_colour) * (1 - weight) + numpy.array(high_colour) * weight
        colours = numpy.where(inside[..., None], blend, colours)
    return colours.astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(path, title, rail, grid, die, peaks, outlines):
    rows, columns = grid.shape
    margin, text_size = 12, 2
    map_left, map_top = margin + 1, margin + 7 * text_size + 10
    map_width = MAP_WIDTH_PX
    map_height = max(1, round(map_width * (die[3] - die[1]) / (die[2] - die[0])))
    bar_left = map_left + map_width + 24
    bar_height = max(map_height, 120)
    label_left = bar_left + 28
    width = label_left + 12 * 6 * text_size + margin
    height = map_top + bar_height + 7 * text_size + margin
    image = numpy.full((height, width, 3), 255, numpy.uint8)

    # drop map, north up
    top_value = max(float(rail.drop[rail.worst]), 1e-9)
    colours = ramp(grid / top_value)
    colours[~numpy.isfinite(grid)] = EMPTY
    row_of = numpy.minimum((numpy.arange(map_height) * rows) // map_height, rows - 1)
    column_of = numpy.minimum((numpy.arange(map_width) * columns) // map_width, columns - 1)
    image[map_top:map_top + map_height, map_left:map_left + map_width] = colours[::-1][row_of][:, column_of]
    per_um = map_width / (die[2] - die[0])

    def pixel(x_um, y_um):
        x = map_left + int((x_um - die[0]) * per_um)
        y = map_top + map_height - 1 - int((y_um - die[1]) * per_um)
        return min(max(x, map_left), map_left + map_width - 1), min(max(y, map_top), map_top + map_height - 1)

    for box in outlines:
        left, bottom = pixel(box[0], box[1])
        right, top = pixel(box[2], box[3])
        draw_box(image, left, top, right, bottom, PARTITION_OUTLINE)
    draw_box(image, map_left - 1, map_top - 1, map_left + map_width, map_top + map_height, OUTLINE)

    # hot spots
    for number, index in enumerate(peaks, 1):
        x, y = pixel(rail.x[index], rail.y[index])
        for angle in range(0, 360, 6):
            for radius, colour in ((6, (0, 0, 0)), (7, (255, 255, 255))):
                px = x + int(round(radius * math.cos(math.radians(angle))))
                py = y + int(round(radius * math.sin(math.radians(angle))))
                if 0 <= px < width and 0 <= py < height:
                    image[py, px] = colour
        label_x = min(x + 9, width - 12 * len(str(number)) - 1)
        label_y = min(max(y - 16, 0), height - 15)
        draw_text(image, label_x, label_y, str(number), 2, (0, 0, 0))

    # colour scale in mV
    fractions = numpy.linspace(1.0, 0.0, bar_height)
    bar = ramp(fractions)[:, None, :].repeat(16, axis=1)
    image[map_top:map_top + bar_height, bar_left:bar_left + 16] = bar
    draw_box(image, bar_left - 1, map_top - 1, bar_left + 16, map_top + bar_height, OUTLINE)
    for tick in range(5):
        fraction = tick / 4
        y = map_top + int(round((1 - fraction) * (bar_height - 1)))
        image[y, bar_left + 16:bar_left + 20] = OUTLINE
        label_y = min(max(y - 7, map_top - 7), map_top + bar_height - 7)
        draw_text(image, label_left, label_y, f"{fraction * top_value * 1000:.3f} mV", text_size)
    draw_text(image, margin, margin, title, text_size)
    write_png(path, image)


def partition_outlines(layout, size):
    boxes = {}
    for name, component in layout.components.items():
        if component["master"] != PARTITION or component["status"] not in ("PLACED", "FIXED"):
            continue
        x, y = (layout.um(v) for v in component["location"])
        width, height = (size[1], size[0]) if component["orient"] in ("E", "W", "FE", "FW") else size
        boxes[name] = (x, y, x + width, y + height)
    return boxes


# supply taps of the level's sign-off configuration and the files it includes
def feed_sources(name):
    sources, pending = {}, [ROOT / "signoff" / f"{name}.toml"]
    while pending:
        path = pending.pop()
        try:
            config = tomllib.loads(path.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            cannot_run(f"{path} cannot be read ({error})")
        include = config.get("include", [])
        pending += [ROOT / name for name in ([include] if isinstance(include, str) else include)]
        for net, points in config.get("power", {}).get("sources", {}).items():
            sources.setdefault(net, []).extend((float(point[1]), float(point[2])) for point in points)
    return sources


# Distance from a straight edge, for the points beside it. Points beyond its
# ends are left out, so that a corner is counted with neither edge.
def beside_edge(x, y, start, end):
    dx, dy = end[0] - start[0], end[1] - start[1]
    along = ((x - start[0]) * dx + (y - start[1]) * dy) / max(dx * dx + dy * dy, 1e-12)
    distance = numpy.hypot(x - start[0] - along * dx, y - start[1] - along * dy)
    return numpy.where((along >= 0.0) & (along <= 1.0), distance, numpy.inf)


# The keep-out's edges that face into the die, each as a segment with its name.
def keepout_edges(box, die):
    x1, y1, x2, y2 = box
    edges = {"west": ((x1, y1), (x1, y2)), "east": ((x2, y1), (x2, y2)),
             "south": ((x1, y1), (x2, y1)), "north": ((x1, y2), (x2, y2))}
    inside = {"west": x1 > die[0], "east": x2 < die[2], "south": y1 > die[1], "north": y2 < die[3]}
    return {side: segment for side, segment in edges.items() if inside[side]}


def pins_of(rail, instance):
    rows = numpy.flatnonzero(numpy.array([name == instance for name in rail.names]))
    if not rows.size:
        cannot_run(f"no voltage at {instance}'s pins")
    return rows


def worst_of(rail, rows):
    return int(rows[numpy.argmax(rail.drop[rows])])


class Places:
    def __init__(self, supply_pct, threshold, scale):
        self.supply_pct, self.threshold, self.scale = supply_pct, threshold, scale

    def show(self, net, place, rail, index, extra=""):
        drop = rail.drop[index]
        verdict = "hot spot" if drop > self.threshold * self.supply_pct else "below the threshold"
        print(f"  {net} {place}: {mv(drop)} ({drop / self.supply_pct:.3f} %), {verdict}, "
              f"at {rail.place(index)}{extra}")


# the fuse bank keep-out and the supply taps, found before any item is judged
def locate_places(level, name, layout, die, roots, nets):
    if not roots:
        cannot_run(f"no instance on the net of port {CLOCK_PORT}")
    if level == PARTITION:
        return None, {}, {}
    boxes = [[layout.um(v) for v in rect] for layer, rect in layout.blockages if layer == KEEPOUT_LAYER]
    if not boxes:
        cannot_run(f"no {KEEPOUT_LAYER} blockage, so no keep-out")
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    edges = keepout_edges(box, die)
    if not edges:
        cannot_run(f"the keep-out ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}) um "
                   f"has no edge inside the die")
    sources = feed_sources(name)
    for net in nets:
        if not sources.get(net):
            cannot_run(f"signoff/{name}.toml gives no power sources for {net}")
    return box, edges, sources


def report_places(level, roots, located, rails, places, radius, partitions):
    box, edges, sources = located
    print(f"places that the specification names, at {places.scale:.2f} times, "
          f"hot spot above {places.threshold:.3f} %:")

    for net, rail in rails.items():
        # clock root
        for root in roots:
            own = worst_of(rail, pins_of(rail, root))
            near = numpy.flatnonzero(numpy.hypot(rail.x - rail.x[own], rail.y - rail.y[own]) <= radius)
            places.show(net, f"clock root {root}", rail, own)
            places.show(net, f"within {radius:.0f} um of {root}", rail, worst_of(rail, near))
        if level == PARTITION:
            continue

        # where the grid stops at the fuse bank
        outside = ~((rail.x >= box[0]) & (rail.x <= box[2]) & (rail.y >= box[1]) & (rail.y <= box[3]))
        for side, (start, end) in edges.items():
            near = numpy.flatnonzero(outside & (beside_edge(rail.x, rail.y, start, end) <= radius))
            if not near.size:
                cannot_run(f"{net}: no supply pin within {radius:.0f} um of the keep-out's {side} edge")
            logic = len({rail.names[index] for index in near if rail.cells[index]})
            where = f"x {start[0]:.1f}" if start[0] == end[0] else f"y {start[1]:.1f}"
            places.show(net, f"keep-out {side} edge at {where} um", rail, worst_of(rail, near),
                        f"; cells within {radius:.0f} um of the edge: {logic}")

        # partitions and the side their taps are on
        for name in sorted(partitions, key=lambda name: partitions[name][0]):
            left, right = partitions[name][0], partitions[name][2]
            west = any(x < left for x, _ in sources[net])
            east = any(x > right for x, _ in sources[net])
            feed = "both sides" if west and east else "the west only" if west else "the east only" if east else "no side"
            places.show(net, f"{name}, taps on {feed}", rail, worst_of(rail, pins_of(rail, name)))


def main():
    parser = argparse.ArgumentParser(description="Maps the static drop of a sign-off run at a margin of power.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--run", type=Path,
                        help="sign-off output folder (default build/signoff/LEVEL, or build/signoff/LEVEL_GRADE)")
    parser.add_argument("--partition-run", type=Path,
                        help="the partition's sign-off output folder, for the combined drop at the top "
                             "(default build/signoff/fcm_partition, or fcm_partition_GRADE)")
    parser.add_argument("--scale", type=float, default=MARGIN, help="factor on the drop (default %(default)s)")
    parser.add_argument("--supply", type=float, default=1.2, help="supply in V (default %(default)s)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--threshold", type=float,
                        help="hot spot threshold in %% of the supply (default half the level's share)")
    parser.add_argument("--radius", type=float, default=RADIUS_UM, help="hot spot radius in um")
    parser.add_argument("--images", type=Path, help="folder of the PNG maps (default build/ir, or build/ir_GRADE)")
    parser.add_argument("--label", help="a word for the maps' names and titles, for a run other than sign-off's own")
    parser.add_argument("--grade", help="speed grade, such as 125: map its sign-off runs against its own limits")
    args = parser.parse_args()

    # a grade's runs and configurations carry its name, the designs in them do not
    suffix = f"_{args.grade}" if args.grade else ""
    run_name = args.level + suffix
    run = args.run or ROOT / "build/signoff" / run_name
    args.partition_run = args.partition_run or ROOT / "build/signoff" / (PARTITION + suffix)
    args.images = args.images or ROOT / f"build/ir{suffix}"
    share = level_share_pct(run_name)
    threshold = args.threshold if args.threshold is not None else share / 2
    supply_pct = args.supply / 100
    print(f"{args.level}: {run}, supply {args.supply:.3f} V, drop times {args.scale:.2f}")

    partitions = {}
    if args.level == PARTITION:
        layout = read_layout(run / "layout/final.def", ("PINS", "NETS"))
    else:
        partition = read_layout(args.partition_run / "layout/final.def", ())
        partition_die = [partition.um(v) for v in partition.die]
        layout = read_layout(run / "layout/final.def", ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"))
        partitions = partition_outlines(layout, (partition_die[2] - partition_die[0],
                                                 partition_die[3] - partition_die[1]))
    if layout.design != args.level:
        cannot_run(f"{run / 'layout/final.def'} is of {layout.design}, not {args.level}")
    die = [layout.um(v) for v in layout.die]
    clock_net = layout.pins.get(CLOCK_PORT, {}).get("net")
    roots = [instance for instance, _ in layout.nets.get(clock_net, {}).get("pins", []) if instance != "PIN"]
    located = locate_places(args.level, run_name, layout, die, roots, args.nets)
    bin_um = max((die[2] - die[0]) / MAP_WIDTH_PX, MIN_BIN_UM)

    rails = {net: Rail(run / "ir" / f"{net}.voltage.csv", args.supply, args.scale) for net in args.nets}
    inner = {}
    if args.level != PARTITION:
        if not partitions:
            cannot_run(f"{run / 'layout/final.def'} places no {PARTITION}")
        inner = {net: Rail(args.partition_run / "ir" / f"{net}.voltage.csv", args.supply, args.scale)
                 for net in args.nets}
    at_partition = {}
    for net, rail in rails.items():
        for name in sorted(partitions):
            rows = [index for index, owner in enumerate(rail.names) if owner == name]
            if not rows:
                cannot_run(f"{net}: no voltage at {name}'s pins")
            at_partition[net, name] = max(rail.drop[index] for index in rows)

    # worst drop of each rail
    for net, rail in rails.items():
        worst = rail.drop[rail.worst]
        judge(worst <= share * supply_pct, f"{net} worst drop",
              f"{mv(worst)} ({worst / supply_pct:.3f} %) at {args.scale:.2f} times, {mv(worst / args.scale)} at "
              f"the workload's power, share {share:.3f} %, at {rail.place(rail.worst)}")

    # hot spots and maps
    for net, rail in rails.items():
        grid, owner = bin_map(rail, die, bin_um)
        peaks = find_peaks(rail, grid, owner, bin_um, args.radius)
        hot = [index for index in peaks if rail.drop[index] > threshold * supply_pct]
        shown = hot[:HOT_SHOWN] if hot else peaks[:PEAKS_SHOWN]
        if hot:
            print(f"{net} hot spots above {threshold:.3f} %, {len(hot)} in all:")
        else:
            print(f"{net} no hot spot above {threshold:.3f} %; the highest peaks within {args.radius:.0f} um:")
        for number, index in enumerate(shown, 1):
            print(f"  {number:2d}  {mv(rail.drop[index])} ({rail.drop[index] / supply_pct:.3f} %)  "
                  f"{rail.place(index)}")
        stem = "_".join(["ir", args.level] + ([args.label] if args.label else []) + [net])
        heading = " ".join([args.level] + ([args.grade] if args.grade else []) + ([args.label] if args.label else []))
        image = args.images / f"{stem}.png"
        title = f"{heading.upper()}  {net}  {args.scale:.2f} x  WORST {rail.drop[rail.worst] * 1000:.3f} mV"
        draw_map(image, title, rail, grid, die, shown, partitions.values())
        print(f"{net} map: {image}")

    report_places(args.level, roots, located, rails, Places(supply_pct, threshold, args.scale), args.radius, partitions)

    # top's drop at each partition plus the partition's worst
    if inner:
        for (net, name), outer in at_partition.items():
            inner_worst = inner[net].drop[inner[net].worst]
            total = outer + inner_worst
            judge(total <= TOTAL_PCT * supply_pct, f"{net} combined drop at {name}",
                  f"{mv(outer)} + {mv(inner_worst)} = {mv(total)} ({total / supply_pct:.3f} %) at "
                  f"{args.scale:.2f} times, limit {TOTAL_PCT:.3f} %")
        for net in rails:
            name = max(sorted(partitions), key=lambda name: at_partition[net, name])
            outer, inner_worst = at_partition[net, name], inner[net].drop[inner[net].worst]
            total = outer + inner_worst
            print(f"{net} drop through both levels: {mv(outer)} at {name} + {mv(inner_worst)} in the partition = "
                  f"{mv(total)} ({total / supply_pct:.3f} %), limit {TOTAL_PCT:.3f} %")
    else:
        print("combined drop: judged at the top")

    if failures:
        print(f"result: FAIL, {len(failures)} failing item{'s' if len(failures) > 1 else ''}")
        sys.exit(1)
    print("result: pass")


if __name__ == "__main__":
    main()
