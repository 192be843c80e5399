#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_map.py    Static drop maps and worst places of sign-off runs
# ------------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="folder holding LEVEL/ir and LEVEL/report.json")
parser.add_argument("--out", required=True)
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "GEOMETRY", "DATABASE"),
                    help="a sign-off level, the table of scripts/ir_geometry.tcl and the database it was read from")
parser.add_argument("--stack", nargs=2, action="append", default=[], metavar=("BLOCK", "TOP"),
                    help="a block level and the top level that holds it, for the drop sum")
parser.add_argument("--rail", nargs=2, action="append", metavar=("NET", "VOLTS"),
                    help="supply net and its voltage; VDD 1.2 and VSS 0 unless given")
parser.add_argument("--scale", type=float, default=1.25, help="power factor of the budget")
parser.add_argument("--budget", type=float, default=24.0, help="drop sum allowed per rail at the scaled power (mV)")
parser.add_argument("--bin", type=float, default=20.0, help="bin of the worst places (um)")
parser.add_argument("--places", type=int, default=10)
parser.add_argument("--margin", type=float, default=20.0,
                    help="reach around a block's outline for the top's drop, and around an SRAM pin edge (um)")
parser.add_argument("--width", type=int, default=1200, help="picture width (px)")
parser.add_argument("--picture-bin", type=float, default=8.0, help="smallest bin of the pictures (um)")
args = parser.parse_args()

rails = [(net, float(volts)) for net, volts in (args.rail or [("VDD", "1.2"), ("VSS", "0")])]
supply = max(volts for _, volts in rails)


class InputError(Exception):
    pass


# ==============================================================================
# Readers
# ==============================================================================

def read_lines(path, header):
    """Data lines of a CSV file, split, after an exact header"""
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    with open(path) as table:
        text = table.read()
    if not text:
        raise InputError(f"{path} is empty")
    if not text.endswith("\n"):
        raise InputError(f"{path}: the last line is cut off (no line end)")
    lines = text[:-1].split("\n")
    if lines[0] != header:
        raise InputError(f"{path}:1: unparsed header '{lines[0][:80]}'")
    columns = header.count(",") + 1
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != columns:
            raise InputError(f"{path}:{number}: unparsed line '{line[:80]}'")
        rows.append((number, fields))
    return rows


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line}: unparsed number '{text}'") from None


def read_voltages(path, nominal):
    rows = read_lines(path, "Instance,Terminal,Layer,X location,Y location,Voltage")
    if not rows:
        raise InputError(f"{path}: the rail is empty (no pin)")
    names = []
    terminals = []
    values = numpy.empty((len(rows), 3))
    for index, (line, fields) in enumerate(rows):
        if not fields[0] or not fields[1]:
            raise InputError(f"{path}:{line}: unparsed line '{','.join(fields)[:80]}'")
        names.append(fields[0])
        terminals.append(fields[1])
        values[index] = [number(path, line, fields[3]), number(path, line, fields[4]),
                         number(path, line, fields[5])]
    if nominal > 0:
        drop = (nominal - values[:, 2]) * 1000.0
    else:
        drop = (values[:, 2] - nominal) * 1000.0
    return {"name": names, "terminal": terminals, "x": values[:, 0], "y": values[:, 1], "drop": drop}


def read_currents(path):
    rows = read_lines(path, "Node0 Layer,Node0 X location,Node0 Y location,"
                            "Node1 Layer,Node1 X location,Node1 Y location,Current")
    if not rows:
        raise InputError(f"{path}: the rail is empty (no segment)")
    highest = {}
    for line, fields in rows:
        values = [number(path, line, fields[index]) for index in (1, 2, 4, 5, 6)]
        if not fields[0] or not fields[3]:
            raise InputError(f"{path}:{line}: unparsed line '{','.join(fields)[:80]}'")
        layer = fields[0] if fields[0] == fields[3] else f"{fields[0]}-{fields[3]}"
        current = abs(values[4])
        if layer not in highest or current > highest[layer][0]:
            highest[layer] = (current, (values[0] + values[2]) / 2, (values[1] + values[3]) / 2)
    return {"segments": len(rows), "highest": highest}


def read_geometry(path):
    rows = read_lines(path, "kind,net,layer,name,master,class,count,xmin,ymin,xmax,ymax")
    geometry = {"die": None, "design": None, "macros": {}, "macro_pins": {}, "straps": {}, "feeds": {},
                "cells": {}, "terminals": {}}
    for line, fields in rows:
        kind, net, layer, name, master, group, count = fields[:7]
        if kind == "terminals":
            geometry["terminals"][net] = int(number(path, line, count))
            continue
        box = tuple(number(path, line, text) for text in fields[7:])
        if kind == "die":
            geometry["die"] = box
            geometry["design"] = name
        elif kind == "macro":
            geometry["macros"][name] = (master, box)
        elif kind == "macro_pins":
            geometry["macro_pins"][name] = box
        elif kind == "strap":
            geometry["straps"].setdefault(net, []).append((layer, group, box))
        elif kind == "feed":
            geometry["feeds"].setdefault(net, []).append((layer, box))
        elif kind == "cell":
            geometry["cells"][name] = (master, group)
        else:
            raise InputError(f"{path}:{line}: unknown kind '{kind}'")
    if geometry["die"] is None:
        raise InputError(f"{path}: no die outline")
    return geometry


def read_report(path):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    try:
        with open(path) as report_file:
            report = json.load(report_file)
        figures = report["figures"]
        power = figures["power_mw"]
        drop = figures["ir_drop_mv"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power_mw or ir_drop_mv figure ({error})") from None
    run = ""
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            run = item.get("text", "")
    databases = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")}
    return {"power": power, "drop": drop, "run": run, "databases": databases}


def digest(path):
    if not os.path.isfile(path):
        raise InputError(f"no database {path}")
    sha = hashlib.sha256()
    with open(path, "rb") as database:
        for chunk in iter(lambda: database.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


# ==============================================================================
# Geometry helpers
# ==============================================================================

def box_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


def boxes_apart(first, second):
    dx = max(second[0] - first[2], 0.0, first[0] - second[2])
    dy = max(second[1] - first[3], 0.0, first[1] - second[3])
    return (dx * dx + dy * dy) ** 0.5


def straps_of(geometry, net):
    return [(layer, box) for layer, shape, box in geometry["straps"].get(net, []) if shape in ("STRIPE", "RING")]


def nearest_straps(geometry, net, x, y):
    """Nearest strap of each layer: layer, axis, centre line and distance"""
    nearest = {}
    for layer, box in straps_of(geometry, net):
        distance = box_distance(x, y, box)
        if layer not in nearest or distance < nearest[layer][3]:
            if box[2] - box[0] < box[3] - box[1]:
                nearest[layer] = (layer, "x", (box[0] + box[2]) / 2, distance)
            else:
                nearest[layer] = (layer, "y", (box[1] + box[3]) / 2, distance)
    return sorted(nearest.values(), key=lambda entry: entry[3])


def block_designs(levels):
    return {level["geometry"]["design"] for level in levels.values()}


# ==============================================================================
# Worst places
# ==============================================================================

def feed_distances(geometry, net, pins):
    """Distance of each pin to the nearest feed point"""
    feeds = numpy.array([box for _, box in geometry["feeds"].get(net, [])])
    if len(feeds) == 0:
        return numpy.full(len(pins["x"]), numpy.nan)
    x, y = pins["x"][:, numpy.newaxis], pins["y"][:, numpy.newaxis]
    dx = numpy.maximum(numpy.maximum(feeds[:, 0] - x, x - feeds[:, 2]), 0.0)
    dy = numpy.maximum(numpy.maximum(feeds[:, 1] - y, y - feeds[:, 3]), 0.0)
    return numpy.sqrt(dx * dx + dy * dy).min(axis=1)


def cell_of(geometry, name):
    if name in geometry["cells"]:
        return geometry["cells"][name]
    return geometry["macros"].get(name, ("?", None))[0], "macro"


def worst_places(level, net):
    geometry = level["geometry"]
    rail = level["rails"][net]
    pins = rail["pins"]
    die = geometry["die"]
    size = args.bin
    columns = int(numpy.ceil((die[2] - die[0]) / size))
    rows = int(numpy.ceil((die[3] - die[1]) / size))
    column = numpy.clip(((pins["x"] - die[0]) // size).astype(int), 0, columns - 1)
    row = numpy.clip(((pins["y"] - die[1]) // size).astype(int), 0, rows - 1)
    key = row * columns + column
    worst = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(worst, key, pins["drop"])

    designs = block_designs(levels)
    srams = {name: box for name, box in geometry["macro_pins"].items()
             if geometry["macros"][name][0] not in designs}
    blocks = {name: box for name, (master, box) in geometry["macros"].items() if master in designs}
    distances = rail["feed"]
    known = numpy.sort(distances[numpy.isfinite(distances)])

    chosen = []
    for bin_key in numpy.argsort(-worst):
        if len(chosen) == args.places or not numpy.isfinite(worst[bin_key]):
            break
        bin_row, bin_column = divmod(int(bin_key), columns)
        if any(abs(bin_row - other[0]) <= 1 and abs(bin_column - other[1]) <= 1 for other in chosen):
            continue
        chosen.append((bin_row, bin_column, int(bin_key)))

    places = []
    for rank, (bin_row, bin_column, bin_key) in enumerate(chosen, 1):
        inside = numpy.nonzero(key == bin_key)[0]
        inside = inside[numpy.argsort(-pins["drop"][inside], kind="stable")]
        top = inside[0]
        box = (die[0] + bin_column * size, die[1] + bin_row * size,
               min(die[0] + (bin_column + 1) * size, die[2]), min(die[1] + (bin_row + 1) * size, die[3]))
        x, y = float(pins["x"][top]), float(pins["y"][top])
        classes = {}
        masters = {}
        for name in {pins["name"][index] for index in inside}:
            master, group = cell_of(geometry, name)
            classes[group] = classes.get(group, 0) + 1
            if group != "physical":
                masters[master] = masters.get(master, 0) + 1

        # Fillers only mark the rail, so the cell named is the worst one that is not a filler
        cell = None
        for index in inside:
            master, group = cell_of(geometry, pins["name"][index])
            if group != "physical":
                cell = (pins["name"][index].replace("\\", ""), master, group, float(pins["drop"][index]))
                break
        edges = sorted((boxes_apart(box, pin_box), name) for name, pin_box in srams.items()
                       if boxes_apart(box, pin_box) <= args.margin)
        near_blocks = sorted(name for name, block_box in blocks.items()
                             if boxes_apart(box, block_box) <= args.margin)
        feed = float(distances[top])
        places.append({
            "rank": rank, "box": box, "x": x, "y": y, "drop": float(worst[bin_key]),
            "pin": (pins["name"][top].replace("\\", ""), pins["terminal"][top], *cell_of(geometry, pins["name"][top])),
            "cell": cell, "pins": len(inside), "classes": classes, "masters": masters,
            "straps": nearest_straps(geometry, net, x, y), "feed": feed,
            "feed_rank": float(numpy.searchsorted(known, feed, side="right")) / max(len(known), 1) * 100,
            "sram_edge": [name.replace("\\", "") for _, name in edges],
            "blocks": [name.replace("\\", "") for name in near_blocks],
        })
    return places


def hot_spot_sentence(level_name, net, places, has_blocks):
    count = len(places)
    at_edge = sum(1 for place in places if place["sram_edge"])
    at_block = sum(1 for place in places if place["blocks"])
    clock = sum(1 for place in places if place["classes"].get("clock"))
    clock_worst = sum(1 for place in places if place["cell"] and place["cell"][2] == "clock")
    registers = sum(1 for place in places if place["classes"].get("register"))
    register_worst = sum(1 for place in places if place["cell"] and place["cell"][2] == "register")
    feed = sorted(place["feed"] for place in places)
    feed_rank = sorted(place["feed_rank"] for place in places)[count // 2]
    where = []
    if at_edge * 2 > count:
        where.append("at SRAM pin edges")
    if clock * 2 > count:
        where.append("at clock-tree cells")
    if registers * 2 > count:
        where.append("at flops")
    if at_block * 2 > count:
        where.append("beside the block instances")
    if feed_rank >= 75:
        where.append("far from the feed points")
    if len(where) > 1:
        where[-2:] = [f"{where[-2]} and {where[-1]}"]
    verdict = ", ".join(where) if where else "at none of SRAM pin edges, clock-tree cells or flops in most places"
    block_text = f"{at_block} lie within {args.margin:g} um of a block instance, " if has_blocks else ""
    return (f"{level_name} {net}: of the {count} worst places, {at_edge} lie within {args.margin:g} um of an "
            f"SRAM pin edge, {block_text}{clock} hold clock-tree cells (the worst cell is one in {clock_worst}), "
            f"{registers} hold flops (the worst cell is one in {register_worst}). Their worst pins lie "
            f"{feed[0]:.0f} to {feed[-1]:.0f} um from the nearest feed point, in the median farther than "
            f"{feed_rank:.0f}% of the rail's pins. Hot spots sit {verdict}.")


# ==============================================================================
# Picture
# ==============================================================================

# Glyphs of five by seven pixels, rows top down
FONT = {
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.", "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####", "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.", "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.", "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.", "9": ".###. #...# #...# .#### ....# ...#. .##..",
    "A": ".###. #...# #...# ##### #...# #...# #...#", "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.", "D": "###.. #..#. #...# #...# #...# #..#. ###..",
    "E": "##### #.... #.... ####. #.... #.... #####", "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####", "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.", "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#", "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#", "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.", "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#", "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.", "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.", "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.", "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..", "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "a": "..... ..... .###. ....# .#### #...# .####", "b": "#.... #.... #.##. ##..# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.", "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.", "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... .#### #...# #...# .#### ....# .###.", "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.", "j": "...#. ..... ..##. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.", "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#", "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.", "p": "..... ..... ####. #...# ####. #.... #....",
    "q": "..... ..... .##.# #..## .#### ....# ....#", "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .###. #.... .###. ....# ####.", "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#", "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.", "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# .#### ....# .###.", "z": "..... ..... ##### ...#. ..#.. .#... #####",
    ".": "..... ..... ..... ..... ..... .##.. .##..", ",": "..... ..... ..... ..... .##.. ..#.. .#...",
    "-": "..... ..... ..... ##### ..... ..... .....", ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##", "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...", "/": "..... ....# ...#. ..#.. .#... #.... .....",
    "_": "..... ..... ..... ..... ..... ..... #####", "=": "..... ..... ##### ..... ##### ..... .....",
    "+": "..... ..#.. ..#.. ##### ..#.. ..#.. .....", " ": "..... ..... ..... ..... ..... ..... .....",
}


def glyph(character):
    return numpy.array([[cell == "#" for cell in row] for row in FONT.get(character, FONT[" "]).split(" ")])


def draw_text(image, x, y, text, colour, size=2):
    for index, character in enumerate(text):
        mask = numpy.kron(glyph(character), numpy.ones((size, size), dtype=bool))
        left = x + index * 6 * size
        height, width = mask.shape
        if left + width > image.shape[1] or y + height > image.shape[0] or left < 0 or y < 0:
            continue
        image[y:y + height, left:left + width][mask] = colour


def text_width(text, size=2):
    return len(text) * 6 * size


def colour_scale(fraction):
    anchors = numpy.array([[0.0, 0, 0, 4], [0.25, 87, 16, 110], [0.5, 188, 55, 84],
                           [0.75, 249, 142, 9], [1.0, 252, 255, 164]])
    fraction = numpy.clip(fraction, 0.0, 1.0)
    return numpy.stack([numpy.interp(fraction, anchors[:, 0], anchors[:, channel]) for channel in (1, 2, 3)],
                       axis=-1).astype(numpy.uint8)


def blend(image, top, bottom, left, right, colour, alpha):
    region = image[top:bottom, left:right].astype(float)
    image[top:bottom, left:right] = (region * (1 - alpha) + numpy.array(colour) * alpha).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        picture.write(chunk(b"IEND", b""))


STRAP_COLOURS = [("white", (255, 255, 255)), ("blue", (80, 160, 255)), ("teal", (0, 230, 230)),
                 ("pale green", (160, 255, 160))]
EMPTY = (200, 200, 200)
SRAM_COLOUR = (0, 0, 0)
PIN_EDGE_COLOUR = (255, 255, 255)
BLOCK_COLOUR = (255, 0, 255)
FEED_COLOUR = (255, 255, 255)
PLACE_COLOUR = (0, 255, 0)


def draw_map(level_name, level, net, places, path):
    geometry = level["geometry"]
    pins = level["rails"][net]["pins"]
    die = geometry["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    width = args.width
    scale = width / die_width
    map_height = max(int(round(die_height * scale)), 1)
    title_height, legend_height = 36, 96
    image = numpy.zeros((title_height + map_height + legend_height, width, 3), dtype=numpy.uint8)
    image[:] = (255, 255, 255)

    # Drop of the worst pin in each bin. A bin spans at least two rows, so
    # that every bin of a standard-cell area holds a rail of each net.
    pixel_bin = max(2, int(numpy.ceil(args.picture_bin * scale)))
    columns = int(numpy.ceil(width / pixel_bin))
    rows = int(numpy.ceil(map_height / pixel_bin))
    column = numpy.clip(((pins["x"] - die[0]) * scale // pixel_bin).astype(int), 0, columns - 1)
    row = numpy.clip(((die[3] - pins["y"]) * scale // pixel_bin).astype(int), 0, rows - 1)
    worst = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(worst, row * columns + column, pins["drop"])
    worst = worst.reshape(rows, columns)

    # A cell wider than a bin puts its pin in the next one, so an empty bin
    # outside the macros takes the worst of its neighbours
    covered = numpy.zeros((rows, columns), dtype=bool)
    for master, box in geometry["macros"].values():
        first_row = int((die[3] - box[3]) * scale // pixel_bin)
        last_row = int(numpy.ceil((die[3] - box[1]) * scale / pixel_bin))
        first_column = int((box[0] - die[0]) * scale // pixel_bin)
        last_column = int(numpy.ceil((box[2] - die[0]) * scale / pixel_bin))
        covered[first_row:last_row, first_column:last_column] = True
    padded = numpy.pad(worst, 1, constant_values=-numpy.inf)
    around = numpy.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                        for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    gaps = ~numpy.isfinite(worst) & ~covered & numpy.isfinite(around)
    worst[gaps] = around[gaps]
    highest = float(pins["drop"].max())
    full = highest if highest > 0 else 1.0
    colours = colour_scale(worst / full)
    colours[~numpy.isfinite(worst)] = EMPTY
    colours = numpy.repeat(numpy.repeat(colours, pixel_bin, axis=0), pixel_bin, axis=1)[:map_height, :width]
    image[title_height:title_height + map_height] = colours

    def px(x):
        return min(max(int(round((x - die[0]) * scale)), 0), width - 1)

    def py(y):
        return min(max(title_height + int(round((die[3] - y) * scale)), title_height),
                   title_height + map_height - 1)

    def outline(box, colour, thickness):
        left, right = px(box[0]), max(px(box[2]), px(box[0]) + 1)
        top, bottom = py(box[3]), max(py(box[1]), py(box[3]) + 1)
        thickness = min(thickness, right - left, bottom - top)
        image[top:top + thickness, left:right] = colour
        image[bottom - thickness:bottom, left:right] = colour
        image[top:bottom, left:left + thickness] = colour
        image[top:bottom, right - thickness:right] = colour

    taken = []

    def label(x, y, text, colour, left_of):
        """Text on black at the first of four spots beside a mark that no other label holds"""
        size = text_width(text) + 2
        spots = [(x, y), (left_of - size - 3, y), (x, y - 18), (x, y + 18)]
        for spot_x, spot_y in spots:
            inside = 0 <= spot_x <= width - size and title_height <= spot_y <= title_height + map_height - 16
            if inside and not any(spot_x < other[2] and other[0] < spot_x + size and spot_y < other[3]
                                  and other[1] < spot_y + 16 for other in taken):
                break
        else:
            spot_x = min(max(spots[0][0], 0), width - size)
            spot_y = min(max(spots[0][1], title_height), title_height + map_height - 16)
        taken.append((spot_x, spot_y, spot_x + size, spot_y + 16))
        image[spot_y:spot_y + 16, spot_x:spot_x + size] = (0, 0, 0)
        draw_text(image, spot_x + 2, spot_y + 1, text, colour)

    # Straps, one colour a layer
    layers = sorted({layer for layer, _ in straps_of(geometry, net)})
    strap_colour = {layer: STRAP_COLOURS[index % len(STRAP_COLOURS)] for index, layer in enumerate(layers)}
    strap_name = {layer: name for layer, (name, _) in strap_colour.items()}
    strap_colour = {layer: colour for layer, (_, colour) in strap_colour.items()}
    for layer, box in straps_of(geometry, net):
        left, top = px(box[0]), py(box[3])
        right, bottom = max(px(box[2]), left + 1), max(py(box[1]), top + 1)
        blend(image, top, bottom, left, right, strap_colour[layer], 0.45)

    # Macros with their signal-pin edges, and the die
    designs = block_designs(levels)
    for name, (master, box) in geometry["macros"].items():
        if master not in designs:
            outline(box, SRAM_COLOUR, 2)
    for name, box in geometry["macro_pins"].items():
        if geometry["macros"][name][0] not in designs:
            outline(box, PIN_EDGE_COLOUR, 4)
    outline(die, (0, 0, 0), 1)

    # Block instances, with the drop at their supply terminal
    for name, (master, box) in geometry["macros"].items():
        if master not in designs:
            continue
        outline(box, BLOCK_COLOUR, 2)
        terminal = [index for index, pin in enumerate(pins["name"]) if pin == name]
        if terminal:
            index = terminal[0]
            x, y = px(pins["x"][index]), py(pins["y"][index])
            image[max(y - 7, title_height):y + 8, max(x - 7, 0):x + 8] = BLOCK_COLOUR
            image[max(y - 5, title_height):y + 6, max(x - 5, 0):x + 6] = colour_scale(pins["drop"][index] / full)
            label(x + 10, y - 8, f"{name.replace(chr(92), '')} {pins['drop'][index]:.3f}", BLOCK_COLOUR, x - 8)

    # Feed points
    for _, box in geometry["feeds"].get(net, []):
        if max(px(box[2]) - px(box[0]), py(box[1]) - py(box[3])) > 12:
            outline(box, (0, 0, 0), 3)
            outline((box[0] + 1 / scale, box[1] + 1 / scale, box[2] - 1 / scale, box[3] - 1 / scale),
                    FEED_COLOUR, 1)
            continue
        x, y = px((box[0] + box[2]) / 2), py((box[1] + box[3]) / 2)
        image[max(y - 4, title_height):y + 5, max(x - 4, 0):x + 5] = (0, 0, 0)
        image[max(y - 2, title_height):y + 3, max(x - 2, 0):x + 3] = FEED_COLOUR

    # Worst places, numbered
    for place in places:
        outline(place["box"], PLACE_COLOUR, 2)
    for place in places:
        label(px(place["box"][2]) + 3, py(place["box"][3]) - 2, str(place["rank"]), PLACE_COLOUR,
              px(place["box"][0]))

    # Title, scale and key
    title = (f"{level_name} {net}: worst {highest:.3f} mV ({highest / (supply * 10):.3f}% of "
             f"{supply:g} V) at {level['report']['power']:.2f} mW, bins {pixel_bin / scale:.1f} um")
    draw_text(image, 8, 10, title, (0, 0, 0))
    bar_left, bar_right = 60, width - 60
    bar_top = title_height + map_height + 10
    ramp = colour_scale(numpy.linspace(0.0, 1.0, bar_right - bar_left))
    image[bar_top:bar_top + 18, bar_left:bar_right] = ramp[numpy.newaxis, :, :]
    for step in range(5):
        x = bar_left + int(round(step / 4 * (bar_right - bar_left - 1)))
        image[bar_top + 18:bar_top + 24, x] = (0, 0, 0)
        text = f"{full * step / 4:.3f}" + (" mV" if step == 4 else "")
        left = min(max(x - text_width(text) // 2, 0), width - text_width(text))
        draw_text(image, left, bar_top + 28, text, (0, 0, 0))
    key = [(layer, strap_colour[layer]) for layer in layers]
    key += [("feed", FEED_COLOUR), ("SRAM", SRAM_COLOUR), ("SRAM pin edge", PIN_EDGE_COLOUR)]
    if any(master in designs for master, _ in geometry["macros"].values()):
        key.append(("block", BLOCK_COLOUR))
    key += [("worst place", PLACE_COLOUR), ("no pin", EMPTY)]
    x, y = 8, bar_top + 54
    for text, colour in key:
        if x + 24 + text_width(text) > width:
            x, y = 8, y + 18
        image[y:y + 14, x:x + 14] = (0, 0, 0)
        image[y + 2:y + 12, x + 2:x + 12] = colour
        draw_text(image, x + 20, y, text, (0, 0, 0))
        x += 20 + text_width(text) + 16
    write_png(path, image[:max(y + 20, bar_top + 54)])
    return strap_name, pixel_bin / scale


# ==============================================================================
# Inputs
# ==============================================================================

failures = []
levels = {}
try:
    for name, geometry_path, database in args.level:
        folder = os.path.join(args.signoff, name)
        report = read_report(os.path.join(folder, "report.json"))
        geometry = read_geometry(geometry_path)
        if not report["databases"]:
            raise InputError(f"{folder}/report.json names no database")
        if digest(database) not in report["databases"].values():
            raise InputError(f"{database} is not the database of {folder}/report.json "
                             f"({', '.join(report['databases'])})")
        level = {"report": report, "geometry": geometry, "database": database, "rails": {}}
        for net, volts in rails:
            pins = read_voltages(os.path.join(folder, "ir", f"{net}.voltage.csv"), volts)
            currents = read_currents(os.path.join(folder, "ir", f"{net}.current.csv"))
            expected = geometry["terminals"].get(net)
            if expected is None:
                raise InputError(f"{geometry_path}: no supply net {net}")
            if expected != len(pins["drop"]):
                raise InputError(f"{folder}/ir/{net}.voltage.csv holds {len(pins['drop'])} pins, "
                                 f"the database connects {expected} to {net}")
            level["rails"][net] = {"pins": pins, "currents": currents, "volts": volts,
                                   "feed": feed_distances(geometry, net, pins)}
        worst = max(float(level["rails"][net]["pins"]["drop"].max()) for net, _ in rails)
        if abs(worst - report["drop"]) > 0.002:
            raise InputError(f"{folder}: the voltage files give {worst:.3f} mV, report.json "
                             f"{report['drop']:.3f} mV")
        levels[name] = level
    for block, top in args.stack:
        for name in (block, top):
            if name not in levels:
                raise InputError(f"--stack names {name}, which is no --level")
except InputError as error:
    print(f"FAIL  input        {error}")
    sys.exit(1)

os.makedirs(args.out, exist_ok=True)

# ==============================================================================
# Maps, worst places and summary
# ==============================================================================

summary = []
place_rows = ["level,rail,rank,x_um,y_um,bin_xmin,bin_ymin,bin_xmax,bin_ymax,drop_mv,drop_scaled_mv,"
              "worst_pin_instance,worst_pin_terminal,worst_pin_master,worst_pin_class,"
              "worst_cell,worst_cell_master,worst_cell_class,worst_cell_drop_mv,pins,registers,clock_cells,"
              "logic_cells,other_cells,masters,nearest_straps,feed_um,sram_pin_edge,block_beside"]

summary.append(f"Static drop per supply pin, from each run's voltage files. The {args.scale:g} x figures are the "
               f"solved drop scaled by {args.scale:g}, not a second solve: with fixed feed voltages the static "
               f"drop is linear in the current.")
summary.append("")
for level_name, level in levels.items():
    summary.append(f"{level_name}: {level['report']['run'] or 'run not named in report.json'}, "
                   f"database {level['database']}")
summary.append("")
summary.append(f"{'level':<16}{'rail':<6}{'power mW':>10}{'drop mV':>10}{'% of ' + format(supply, 'g') + ' V':>12}"
               f"{'x' + format(args.scale, 'g') + ' mV':>10}{'x' + format(args.scale, 'g') + ' %':>10}"
               f"{'pins':>8}  worst pin")

hot_spots = []
for level_name, level in levels.items():
    for net, volts in rails:
        pins = level["rails"][net]["pins"]
        worst_index = int(numpy.argmax(pins["drop"]))
        drop = float(pins["drop"][worst_index])
        places = worst_places(level, net)
        level["rails"][net]["places"] = places
        level["rails"][net]["worst"] = drop
        picture = os.path.join(args.out, f"{level_name}.{net}.png")
        strap_colour, bin_size = draw_map(level_name, level, net, places, picture)
        print(f"IRMAP  {level_name:<15} {net:<4} {drop:7.3f} mV  {drop / (supply * 10):6.3f}%  "
              f"x{args.scale:g} {drop * args.scale:7.3f} mV  at {level['report']['power']:.2f} mW  {picture}")
        summary.append(f"{level_name:<16}{net:<6}{level['report']['power']:>10.2f}{drop:>10.3f}"
                       f"{drop / (supply * 10):>12.4f}{drop * args.scale:>10.3f}"
                       f"{drop * args.scale / (supply * 10):>10.4f}{len(pins['drop']):>8}  "
                       f"{pins['name'][worst_index].replace(chr(92), '')} ({pins['x'][worst_index]:.2f}, "
                       f"{pins['y'][worst_index]:.2f})")
        has_blocks = any(master in block_designs(levels) for master, _ in level["geometry"]["macros"].values())
        hot_spots.append(hot_spot_sentence(level_name, net, places, has_blocks))

        # Caption
        layers = ", ".join(f"{layer} {colour}" for layer, colour in strap_colour.items())
        caption = [
            f"{level_name} {net}: static drop of each supply pin, worst pin in each bin of {bin_size:.1f} um. "
            f"An empty bin outside the macros takes the worst of its eight neighbours, since a cell wider "
            f"than a bin puts its pin in the next one.",
            f"Colour scale from 0 mV (black) through purple, red and orange to {drop:.3f} mV (pale yellow), "
            f"the worst pin of the rail. Grey bins hold no pin of {net} (macro and block interiors, empty die).",
            f"Drawn over it: the {net} straps (special wires of shape STRIPE or RING) as their rectangles, "
            f"one colour a layer ({layers}), the feed points (block pins of {net} on their top layer) as "
            f"white squares (a long pin shape, such as a whole strap, as a white outline), SRAM outlines in black with their signal-pin edge in white, the die in black, "
            f"and the {len(places)} worst places as green boxes of {args.bin:g} um numbered as in "
            f"worst_places.csv. A block instance is drawn in magenta, with the drop at its supply terminal "
            f"(mV) as a square in the colour scale: the top has no pins inside it.",
            f"Run: {level['report']['run'] or format(level['report']['power'], '.2f') + ' mW'}. "
            f"Database {level['database']}.",
            f"At {args.scale:g} x the power the worst drop is {drop * args.scale:.3f} mV "
            f"({drop * args.scale / (supply * 10):.4f}%), the solved drop scaled by {args.scale:g}, "
            f"not a second solve.",
        ]
        with open(os.path.join(args.out, f"{level_name}.{net}.txt"), "w") as caption_file:
            caption_file.write("\n".join(caption) + "\n")

        for place in places:
            classes = place["classes"]
            other = sum(count for group, count in classes.items()
                        if group not in ("register", "clock", "logic", "physical"))
            masters = " ".join(f"{master}:{count}" for master, count in
                               sorted(place["masters"].items(), key=lambda entry: (-entry[1], entry[0]))[:6])
            straps = " ".join(f"{layer}@{axis}={position:.2f}({distance:.1f}um)"
                              for layer, axis, position, distance in place["straps"])
            box = place["box"]
            place_rows.append(",".join(str(value) for value in [
                level_name, net, place["rank"], f"{place['x']:.3f}", f"{place['y']:.3f}",
                f"{box[0]:.1f}", f"{box[1]:.1f}", f"{box[2]:.1f}", f"{box[3]:.1f}",
                f"{place['drop']:.4f}", f"{place['drop'] * args.scale:.4f}", *place["pin"],
                *(place["cell"][:3] if place["cell"] else ("", "", "")),
                f"{place['cell'][3]:.4f}" if place["cell"] else "", place["pins"],
                classes.get("register", 0), classes.get("clock", 0), classes.get("logic", 0), other,
                masters, straps, f"{place['feed']:.1f}", " ".join(place["sram_edge"]) or "no",
                " ".join(place["blocks"]) or "no"]))

with open(os.path.join(args.out, "worst_places.csv"), "w") as places_file:
    places_file.write("\n".join(place_rows) + "\n")

# Worst places in words
summary.append("")
summary.append(f"Worst places: bins of {args.bin:g} um ranked by their worst pin, no two adjacent "
               f"(worst_places.csv has every field).")
for level_name, level in levels.items():
    for net, _ in rails:
        summary.append(f"  {level_name} {net}")
        for place in level["rails"][net]["places"]:
            classes = place["classes"]
            strap = place["straps"][0] if place["straps"] else None
            near = f"{strap[0]} {strap[1]}={strap[2]:.1f} at {strap[3]:.1f} um" if strap else "no strap"
            cell = place["cell"]
            worst_cell = f"{cell[0]} {cell[1]} ({cell[2]}, {cell[3]:.3f})" if cell else "no cell but fillers"
            edge = " at an SRAM pin edge," if place["sram_edge"] else ""
            beside = f" beside {' '.join(place['blocks'])}," if place["blocks"] else ""
            summary.append(
                f"   {place['rank']:>2} ({place['x']:8.2f}, {place['y']:8.2f}) {place['drop']:6.3f} mV,{edge}{beside} "
                f"{classes.get('register', 0)} flops, {classes.get('clock', 0)} clock-tree, "
                f"{classes.get('logic', 0)} logic, worst cell {worst_cell}; "
                f"nearest strap {near}; feed {place['feed']:.0f} um")

# ==============================================================================
# Block and top drop against the budget
# ==============================================================================

summary.append("")
summary.append(f"Drop sum per rail against the specification's {args.budget:g} mV at {args.scale:g} x power: "
               f"the top's drop at each block instance plus the block's own worst drop. The top's drop is the "
               f"larger of the solver's value at the instance's supply terminal and the worst top pin within "
               f"{args.margin:g} um of the instance's outline.")
summary.append(f"{'block':<16}{'top':<14}{'instance':<10}{'rail':<6}{'terminal':>10}{'around':>10}"
               f"{'block':>10}{'sum':>10}{'x' + format(args.scale, 'g'):>10}  verdict")
for block_name, top_name in args.stack:
    block = levels[block_name]
    top = levels[top_name]
    design = block["geometry"]["design"]
    instances = {name: box for name, (master, box) in top["geometry"]["macros"].items() if master == design}
    if not instances:
        failures.append(f"{top_name} holds no instance of {design}")
        continue
    for net, _ in rails:
        pins = top["rails"][net]["pins"]
        own = block["rails"][net]["worst"]
        for instance, box in sorted(instances.items()):
            terminal = [index for index, name in enumerate(pins["name"]) if name == instance]
            if not terminal:
                failures.append(f"{top_name} {net}: no voltage at {instance}'s terminal")
                continue
            at_terminal = float(pins["drop"][terminal].max())
            near = ((pins["x"] >= box[0] - args.margin) & (pins["x"] <= box[2] + args.margin)
                    & (pins["y"] >= box[1] - args.margin) & (pins["y"] <= box[3] + args.margin))
            near[terminal] = False
            around = float(pins["drop"][near].max()) if near.any() else 0.0
            total = max(at_terminal, around) + own
            scaled = total * args.scale
            verdict = "PASS" if scaled <= args.budget else "FAIL"
            summary.append(f"{block_name:<16}{top_name:<14}{instance.replace(chr(92), ''):<10}{net:<6}"
                           f"{at_terminal:>10.3f}{around:>10.3f}{own:>10.3f}{total:>10.3f}{scaled:>10.3f}  "
                           f"{verdict}")
            message = (f"{block_name} in {top_name} {instance} {net}: {total:.3f} mV, {scaled:.3f} mV at "
                       f"{args.scale:g} x power, budget {args.budget:g} mV")
            if verdict == "FAIL":
                failures.append(message)
            print(f"{verdict}  sum          {message}")

# Highest segment currents
summary.append("")
summary.append("Highest segment current per layer (mA), from the current files; current density is not judged.")
for level_name, level in levels.items():
    for net, _ in rails:
        currents = level["rails"][net]["currents"]
        entries = sorted(currents["highest"].items(), key=lambda entry: -entry[1][0])[:4]
        text = ", ".join(f"{layer} {current * 1000:.3f} at ({x:.0f}, {y:.0f})" for layer, (current, x, y) in entries)
        summary.append(f"  {level_name} {net} ({currents['segments']} segments): {text}")

summary.append("")
summary.append("Hot spots")
summary.extend(f"  {sentence}" for sentence in hot_spots)

with open(os.path.join(args.out, "summary.txt"), "w") as summary_file:
    summary_file.write("\n".join(summary) + "\n")
print("\n".join(summary))

for failure in failures:
    print(f"FAIL  budget       {failure}")
print(f"IRMAP  {'FAIL' if failures else 'PASS'}  maps, worst places and summary in {args.out}")
sys.exit(1 if failures else 0)
