#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# fit_layer_rc.py    Wire capacitance per layer fitted to an extraction
# ------------------------------------------------------------------------------
"""Fits the capacitance per micron of each routing layer, and of each via,
to the net capacitances of an extracted SPEF of a routed DEF, and prints
set_layer_rc lines for the flow's estimates."""

import argparse
import re
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_files", action="append", required=True, help="one for each SPEF")
parser.add_argument("--spef", dest="spef_files", action="append", required=True)
parser.add_argument("--scale", type=float, default=1.0, help="the SPEF's capacitance over nominal")
parser.add_argument("--min-length", type=float, default=20.0, help="nets shorter than this (um) are left out")
args = parser.parse_args()

def read_level(def_path, spef_path):
    """Routed length per layer and via count of each net, and its extracted capacitance"""
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    lengths = {}
    vias = {}
    with open(def_path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    for record in nets.split("\n    - ")[1:]:
        name = record.split()[0].replace("\\", "")
        net = lengths.setdefault(name, {})
        vias[name] = 0
        for statement in re.split(r"\+ ROUTED|\bNEW\b", record)[1:]:
            if "RECT" in statement or "VIRTUAL" in statement:
                continue
            layer = statement.split()[0]
            last = None
            for x, y in point.findall(statement):
                if last is not None:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    net[layer] = net.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
                else:
                    x, y = int(x), int(y)
                last = (x, y)
            if re.search(r"\)\s+\S*Via", statement):
                vias[name] += 1

    capacitance = {}
    names = {}
    with open(spef_path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                break
        for line in spef:
            if line.startswith("*D_NET"):
                words = line.split()
                capacitance[names.get(words[1], words[1])] = float(words[2]) / args.scale
            elif line.startswith("*") and len(line.split()) == 2 and not names.get("done"):
                index, name = line.split()
                names[index] = name.replace("\\", "")
    return lengths, vias, capacitance


# Least squares over the nets of some length of every level, in fF
rows = []
values = []
levels = [read_level(def_path, spef_path) for def_path, spef_path in zip(args.def_files, args.spef_files)]
layers = sorted({layer for lengths, _, _ in levels for net in lengths.values() for layer in net})
for lengths, vias, capacitance in levels:
    for name, net in lengths.items():
        if name not in capacitance or sum(net.values()) < args.min_length:
            continue
        rows.append([net.get(layer, 0.0) for layer in layers] + [vias[name]])
        values.append(capacitance[name] * 1e3)
if len(rows) < 100:
    sys.exit(f"fit_layer_rc: only {len(rows)} nets matched between the DEF and the SPEF")
matrix = numpy.array(rows)
result, *_ = numpy.linalg.lstsq(matrix, numpy.array(values), rcond=None)
fitted = matrix @ result
error = numpy.abs(fitted - values) / numpy.maximum(values, 1e-3)
print(f"# {len(rows)} nets of {args.min_length:g} um or more; median error {100 * numpy.median(error):.1f}%")
for layer, value in zip(layers, result):
    print(f"# {layer:9s} {value:.5f} fF/um")
print(f"# via      {result[-1]:.4f} fF")
for layer, value in zip(layers, result):
    if value > 0:
        print(f"{layer} {value * 1e-3:.5e}")
