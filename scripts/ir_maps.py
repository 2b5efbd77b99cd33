#!/usr/bin/env python3
import argparse
import json
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy as np

# drop limits in percent of the supply
# 3% at 1.25 times the workload power is 2.4% at workload power, split 1.8% top and 0.6% tile
SCALE = 1.25
SCALED_LIMIT = 3.0
BLOCK_LIMIT = SCALED_LIMIT / SCALE
TOP_LIMIT = 1.8
TILE_LIMIT = 0.6

RAILS = ("VDD", "VSS")
PIXELS_PER_UM = 1


class InputError(Exception):
    pass


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
        figures = report["figures"]
        power = float(figures["power_mw"])
        macro_power = float(figures["macro_power_mw"])
        items = {item["name"]: item for item in report["checks"]["power"]["items"]}
        ir_items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power and ir results ({error})")

    # workload and mode
    match = re.search(r"on the run (.*), mode (\w+), corner (\w+)", items.get("total", {}).get("text", ""))
    if not match:
        raise InputError(f"{path}: the power check names no workload")
    for rail in RAILS:
        if f"drop/{rail}" not in ir_items:
            raise InputError(f"{path}: the ir check has no item drop/{rail}")
    return {
        "power": power,
        "macro_power": macro_power,
        "workload": match.group(1),
        "mode": match.group(2),
        "corner": match.group(3),
        "signoff_lines": {rail: ir_items[f"drop/{rail}"]["text"] for rail in RAILS},
    }


def read_supply(folder):
    path = os.path.join(folder, "ir", "VDD.log")
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    match = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", text)
    if not match:
        raise InputError(f"{path}: no supply voltage in the solver's report")
    return float(match.group(1))


def read_voltages(folder, rail):
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    names = []
    points = []
    try:
        with open(path) as file:
            header = file.readline().strip()
            if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
                raise InputError(f"{path}: unexpected header '{header}'")
            for number, line in enumerate(file, start=2):
                fields = line.rstrip("\n").split(",")
                if len(fields) != 6 or fields[1] != rail:
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                try:
                    points.append((float(fields[3]), float(fields[4]), float(fields[5])))
                except ValueError:
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                names.append(fields[0].replace("\\", ""))
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if not points:
        raise InputError(f"{path}: no voltages")
    return names, np.array(points)


def read_def(folder):
    path = os.path.join(folder, "layout", "final.def")
    die = None
    tiles = {}
    placement = re.compile(r"-\s+(u_tile\d+)\s+rip_tile\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    try:
        with open(path) as file:
            units = None
            for line in file:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [float(value) for value in re.findall(r"-?\d+", line)]
                elif " rip_tile " in line:
                    match = placement.search(line)
                    if match:
                        tiles[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if units is None or die is None or len(die) != 4:
        raise InputError(f"{path}: no units or die area")
    die = [value / units for value in die]
    tiles = {name: (x / units, y / units, orient) for name, (x, y, orient) in tiles.items()}
    return die, tiles


def read_sources(path):
    try:
        with open(path, "rb") as file:
            sources = tomllib.load(file)["power"]["sources"]
        return {rail: [(x, y) for _, x, y in sources[rail]] for rail in RAILS}
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"{path}: no feed points ({error})")


def drop_of(voltage, rail, supply):
    return supply - voltage if rail == "VDD" else voltage


def region(x, y, tiles, tile_size):
    width, height = tile_size
    spans = sorted((origin[0], name) for name, origin in tiles.items())
    bottom = tiles[spans[0][1]][1]
    inside = [name for left, name in spans if left <= x <= left + width]
    west = [name for left, name in spans if left + width < x]
    east = [name for left, name in spans if left > x]
    if inside:
        place = inside[0]
    elif not west:
        return "west margin"
    elif not east:
        return "east margin"
    elif (west[-1], east[0]) == ("u_tile3", "u_tile4"):
        return "centre region"
    else:
        place = f"the channel between {west[-1]} and {east[0]}"
    if y <= bottom:
        return f"south band under {place}"
    if y >= bottom + height:
        return f"north band over {place}"
    return place


def worst_index(drops, names, mask):
    # among equal drops on one rail, name a logic cell rather than a filler or tap
    candidates = np.flatnonzero(mask & (drops >= np.max(drops[mask]) - 1e-9))
    for index in candidates:
        if not names[index].startswith(("FILLER", "TAP", "DECAP")):
            return int(index)
    return int(candidates[0])


def to_top(x, y, origin, tile_size):
    left, bottom, orient = origin
    if orient in ("FN", "MY"):
        return left + tile_size[0] - x, bottom + y
    if orient in ("N", "R0"):
        return left + x, bottom + y
    raise InputError(f"tile orientation {orient} is not handled")


def colour(values, limit):
    # colour scale
    stops = np.array([0.0, 0.25, 0.5, 0.75, 1.0])
    reds = np.array([40, 40, 60, 250, 200])
    greens = np.array([60, 170, 190, 210, 30])
    blues = np.array([170, 210, 80, 40, 30])
    fraction = np.clip(values / limit, 0.0, 1.0)
    return np.stack([np.interp(fraction, stops, reds), np.interp(fraction, stops, greens),
                     np.interp(fraction, stops, blues)], axis=-1).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def draw_map(path, die, tiles, tile_size, top_points, tile_points, tile_offsets, sources, worst, limit):
    width = int(np.ceil((die[2] - die[0]) * PIXELS_PER_UM))
    height = int(np.ceil((die[3] - die[1]) * PIXELS_PER_UM))
    drops = np.full((height, width), -1.0)

    def paint(xs, ys, values):
        columns = np.clip(((xs - die[0]) * PIXELS_PER_UM).astype(int), 0, width - 1)
        rows = np.clip(height - 1 - ((ys - die[1]) * PIXELS_PER_UM).astype(int), 0, height - 1)
        np.maximum.at(drops, (rows, columns), values)

    paint(top_points[:, 0], top_points[:, 1], top_points[:, 2])
    for name, origin in tiles.items():
        xs, ys = to_top(tile_points[:, 0], tile_points[:, 1], origin, tile_size)
        paint(xs, ys, tile_points[:, 2] + tile_offsets[name])

    # rails lie a row pitch apart, so a pixel between them takes the worst of its neighbours
    empty = drops < 0
    padded = np.pad(drops, 1, constant_values=-1.0)
    neighbours = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    drops[empty] = neighbours[empty]

    image = colour(drops, limit)
    image[drops < 0] = (210, 210, 210)

    # feed and worst points
    for x, y in sources:
        column = int((x - die[0]) * PIXELS_PER_UM)
        row = height - 1 - int((y - die[1]) * PIXELS_PER_UM)
        image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = (0, 0, 0)
    column = int((worst[0] - die[0]) * PIXELS_PER_UM)
    row = height - 1 - int((worst[1] - die[1]) * PIXELS_PER_UM)
    for step in range(-4, 5):
        image[min(max(row + step, 0), height - 1), min(max(column + step, 0), width - 1)] = (255, 255, 255)
        image[min(max(row - step, 0), height - 1), min(max(column + step, 0), width - 1)] = (255, 255, 255)
    write_png(path, image)


def percent(millivolts, supply):
    return 100.0 * millivolts / (1000.0 * supply)


def analyse(label, top_folder, tile_folder, sources, images):
    top = read_report(top_folder)
    tile = read_report(tile_folder)
    if top["mode"] != tile["mode"] or top["corner"] != tile["corner"]:
        raise InputError(f"{label}: the top ran mode {top['mode']} at {top['corner']}, "
                         f"the tile mode {tile['mode']} at {tile['corner']}")
    die, tiles = read_def(top_folder)
    tile_die, _ = read_def(tile_folder)
    tile_size = (tile_die[2] - tile_die[0], tile_die[3] - tile_die[1])
    if len(tiles) != 8:
        raise InputError(f"{top_folder}: {len(tiles)} rip_tile instances in the DEF, 8 expected")

    # every tile copy must count with this tile run
    if abs(top["macro_power"] - len(tiles) * tile["power"]) > 1e-6 * top["macro_power"]:
        raise InputError(f"{label}: the top counts {top['macro_power']:.3f} mW of tiles, "
                         f"{len(tiles)} x {tile['power']:.3f} mW is {len(tiles) * tile['power']:.3f} mW")

    supply = read_supply(top_folder)
    tile_supply = read_supply(tile_folder)
    if abs(supply - tile_supply) > 1e-6:
        raise InputError(f"{label}: supplies differ, {supply} V at the top and {tile_supply} V in the tile")

    print(f"workload {label}: {top['workload']} (top), {tile['workload']} (tile), mode {top['mode']}, "
          f"corner {top['corner']}, supply {supply:.3f} V")
    print(f"  power: block {top['power']:.2f} mW, tiles {top['macro_power']:.2f} mW "
          f"({len(tiles)} x {tile['power']:.3f} mW), top cells {top['power'] - top['macro_power']:.2f} mW")

    failed = False
    for rail in RAILS:
        top_names, top_values = read_voltages(top_folder, rail)
        tile_names, tile_values = read_voltages(tile_folder, rail)
        top_drops = drop_of(top_values[:, 2], rail, supply) * 1000.0
        tile_drops = drop_of(tile_values[:, 2], rail, supply) * 1000.0

        # top drop at tile pins
        tile_offsets = {}
        for name in tiles:
            rows = [index for index, instance in enumerate(top_names) if instance == name]
            if len(rows) != 1:
                raise InputError(f"{top_folder}: {len(rows)} voltages of {name}/{rail}, one expected")
            tile_offsets[name] = top_drops[rows[0]]
        own = np.array([instance not in tiles for instance in top_names])

        top_index = worst_index(top_drops, top_names, own)
        top_worst = top_drops[top_index]
        top_at = (top_values[top_index, 0], top_values[top_index, 1])
        tile_index = worst_index(tile_drops, tile_names, np.ones(len(tile_names), bool))
        tile_worst = tile_drops[tile_index]
        tile_at = (tile_values[tile_index, 0], tile_values[tile_index, 1])
        worst_copy = max(tile_offsets, key=tile_offsets.get)
        in_tile = tile_offsets[worst_copy] + tile_worst
        in_tile_at = to_top(*tile_at, tiles[worst_copy], tile_size)
        if in_tile >= top_worst:
            block, block_at, block_where = in_tile, in_tile_at, worst_copy
        else:
            block, block_at, block_where = top_worst, top_at, region(*top_at, tiles, tile_size)

        print(f"  {rail}:")
        print(f"    tile   {tile_worst:6.2f} mV {percent(tile_worst, supply):6.3f} %  (limit {TILE_LIMIT} %)  "
              f"at {tile_names[tile_index]} ({tile_at[0]:.3f}, {tile_at[1]:.3f}) in the tile")
        print(f"    top    {top_worst:6.2f} mV {percent(top_worst, supply):6.3f} %  (limit {TOP_LIMIT} %)  "
              f"at {top_names[top_index]} ({top_at[0]:.3f}, {top_at[1]:.3f}), "
              f"{region(*top_at, tiles, tile_size)}")
        print("    top at the tile pins  " + "  ".join(
            f"{name} {tile_offsets[name]:.2f}" for name in sorted(tiles)) + " mV")
        print(f"    block  {block:6.2f} mV {percent(block, supply):6.3f} %  (limit {BLOCK_LIMIT} %)  "
              f"at ({block_at[0]:.3f}, {block_at[1]:.3f}), {block_where}; "
              f"x {SCALE}: {SCALE * percent(block, supply):.3f} % (limit {SCALED_LIMIT} %)")
        print(f"    bound  {top_worst + tile_worst:6.2f} mV {percent(top_worst + tile_worst, supply):6.3f} %  "
              f"(worst of the top and worst of the tile added)")
        print(f"    sign-off, top:  {top['signoff_lines'][rail]}")
        print(f"    sign-off, tile: {tile['signoff_lines'][rail]}")

        checks = [
            ("tile", percent(tile_worst, supply), TILE_LIMIT),
            ("top", percent(top_worst, supply), TOP_LIMIT),
            (f"block x {SCALE}", SCALE * percent(block, supply), SCALED_LIMIT),
        ]
        for what, value, limit in checks:
            if value > limit:
                print(f"    FAIL {what} {value:.3f} % over {limit} %")
                failed = True

        if images:
            path = os.path.join(images, f"ir_{label}_{rail.lower()}.png")
            top_points = np.column_stack([top_values[own, 0], top_values[own, 1], top_drops[own]])
            tile_points = np.column_stack([tile_values[:, 0], tile_values[:, 1], tile_drops])
            limit_mv = BLOCK_LIMIT / 100.0 * supply * 1000.0
            draw_map(path, die, tiles, tile_size, top_points, tile_points, tile_offsets,
                     sources[rail], block_at, limit_mv)
            print(f"    map {path} ({os.path.getsize(path)} bytes)")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", nargs=3, action="append", required=True,
                        metavar=("LABEL", "TOP_RUN", "TILE_RUN"),
                        help="a workload's sign-off folders of the top and of the tile")
    parser.add_argument("--sources", default="flow/rip_top/power_sources.toml")
    parser.add_argument("--images", help="folder for the maps")
    arguments = parser.parse_args()

    failed = False
    try:
        sources = read_sources(arguments.sources)
        for label, top_folder, tile_folder in arguments.workload:
            failed = analyse(label, top_folder, tile_folder, sources, arguments.images) or failed
    except InputError as error:
        print(f"ERROR {error}")
        sys.exit(2)
    print("IR FAIL" if failed else "IR PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
