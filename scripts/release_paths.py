#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# release_paths.py    Worst timing paths of a run, with their make-up
# -----------------------------------------------------------------------------
"""Summarize the worst paths that scripts/release_paths.tcl reported.

    release_paths.py --report LEVEL:MODE:CORNER:FILE ... [--signoff DIR] [--count N]
                     [--count-of MODE=N] [--excerpt N]

Each FILE is the log of one sta session. For every path the summary gives
start and end point, slack, the launch and capture clock arrivals, and the
data path's delay split into cells and wires (an input pin's increment is
its wire, an output pin's the cell arc that drives it). With --signoff, each
session's worst slack is compared with the figure that sign-off reported for
the same level, mode and corner. Fails (exit 1) on a report that is missing,
holds no path or a line that the parser does not know, and on a worst slack
more than 5 ps from sign-off's.
"""

import argparse
import json
import pathlib
import re
import sys

NUMBER = r"-?\d+\.\d+"
STEP = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((.*)\)\s*$")
LABEL = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[\^v]\s+)?([a-z][a-z ()/_-]*)$")
TIME = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time)$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
AGREEMENT_NS = 0.005


class Unreadable(Exception):
    pass


def instance_of(pin, cell):
    if cell in ("in", "out"):
        return pin
    return pin.rsplit("/", 1)[0]


def parse_path(lines):
    path = {"start": None, "end": None, "group": None, "type": None, "launch": [], "capture": [],
            "slack": None}
    section = "header"
    for number, line in lines:
        text = line.rstrip()
        if section == "header":
            if text.startswith("Startpoint:"):
                path["start"] = text.split()[1]
            elif text.startswith("Endpoint:"):
                path["end"] = text.split()[1]
            elif text.startswith("Path Group:"):
                path["group"] = text.split(":", 1)[1].strip()
            elif text.startswith("Path Type:"):
                path["type"] = text.split(":", 1)[1].strip()
            elif text.startswith("-----"):
                section = "launch"
            continue
        if not text.strip() or text.startswith("-----"):
            continue
        if (match := STEP.match(text)):
            path[section].append(("pin", float(match[1]), float(match[2]), match[3], match[4], match[5]))
        elif (match := TIME.match(text)):
            if match[2] == "data arrival time" and section == "launch":
                section = "capture"
            elif match[2] == "data required time":
                section = "after"
        elif (match := SLACK.match(text)):
            path["slack"] = float(match[1])
        elif (match := LABEL.match(text)):
            if section in ("launch", "capture"):
                path[section].append(("label", float(match[1]), float(match[2]), match[3]))
        elif section == "after" and re.match(rf"^\s*{NUMBER}\s+data (required|arrival) time$", text):
            continue
        else:
            raise Unreadable(f"line {number}: {text!r}")
    if None in (path["start"], path["end"], path["slack"]) or not path["launch"]:
        raise Unreadable(f"path ending at line {lines[-1][0]} is incomplete")
    return summarize(path)


def summarize(path):
    launch = path["launch"]

    # Launch clock arrival: at the start point's clock pin, or ahead of the
    # input delay of a port
    first = None
    launch_arrival = None
    for index, item in enumerate(launch):
        if item[0] == "label" and item[3] == "input external delay":
            launch_arrival = launch[index - 1][2]
            first = index + 1
            break
        if item[0] == "pin" and instance_of(item[4], item[5]) == path["start"]:
            launch_arrival = item[2]
            first = index + 1
            break
    if first is None:
        raise Unreadable(f"no clock pin of {path['start']} in the launch path")

    stages = []
    previous = path["start"]
    for item in launch[first:]:
        if item[0] != "pin":
            continue
        _, increment, time, edge, pin, cell = item
        instance = instance_of(pin, cell)
        kind = "cell" if instance == previous else "wire"
        stages.append({"kind": kind, "delay": increment, "time": time, "edge": edge, "pin": pin, "cell": cell})
        previous = instance

    # Capture clock arrival: the last clock pin, or the clock line ahead of
    # the checks when the end is a port
    capture = path["capture"]
    capture_arrival = None
    stop = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
            "output external delay")
    for item in capture:
        if item[0] == "label" and item[3] in stop:
            break
        capture_arrival = item[2]
    if capture_arrival is None:
        raise Unreadable(f"no capture clock for {path['end']}")

    launch_edge = edge_of(launch)
    capture_edge = edge_of(capture)

    cells = [stage for stage in stages if stage["kind"] == "cell"]
    wires = [stage for stage in stages if stage["kind"] == "wire"]
    return {
        "start": path["start"], "end": path["end"], "group": path["group"], "slack": path["slack"],
        "launch_arrival": launch_arrival, "capture_arrival": capture_arrival,
        "launch_edge": launch_edge, "capture_edge": capture_edge,
        "cell_delay": sum(stage["delay"] for stage in cells), "wire_delay": sum(stage["delay"] for stage in wires),
        "cells": len(cells), "stages": stages,
        "largest_cell": max(cells, key=lambda stage: stage["delay"], default=None),
        "largest_wire": max(wires, key=lambda stage: stage["delay"], default=None),
    }


def edge_of(items):
    for item in items:
        if item[0] == "label" and item[3].startswith("clock ") and item[3].endswith("edge)"):
            return item[2]
    return None


def read_report(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(str(error))
    if "PATHS END" not in text:
        raise Unreadable(f"{path}: the session did not reach its end")
    lines = list(enumerate(text.splitlines(), 1))
    blocks = []
    current = None
    for number, line in lines:
        if line.startswith("Startpoint:"):
            current = []
            blocks.append(current)
        if current is not None:
            current.append((number, line))
            if SLACK.match(line):
                current = None
    if not blocks:
        raise Unreadable(f"{path}: no path")
    paths = [parse_path(block) for block in blocks]
    return sorted(paths, key=lambda item: item["slack"])


def signoff_slack(signoff, level, mode, corner):
    report = json.loads((pathlib.Path(signoff) / level / "report.json").read_text())
    side = "setup" if corner == "slow" else "hold"
    key = f"{side}_slack_{mode}_{CORNERS[corner]}_ns"
    value = report.get("figures", {}).get(key)
    if value is None:
        raise Unreadable(f"{level}: sign-off reports no figure {key}")
    return value


def describe(index, path):
    lines = [f"  {index}. slack {path['slack']:+.4f} ns  group {path['group']}",
             f"     from {path['start']}",
             f"     to   {path['end']}"]
    if path["launch_edge"] is None or path["capture_edge"] is None:
        # A set_max_delay or set_min_delay that times the data path alone
        lines.append(f"     data path alone from {path['launch_arrival']:.4f} ns, bound {path['capture_arrival']:.4f} ns")
    else:
        launch_latency = path["launch_arrival"] - path["launch_edge"]
        capture_latency = path["capture_arrival"] - path["capture_edge"]
        lines.append(f"     launch clock arrival {path['launch_arrival']:.4f} ns (edge {path['launch_edge']:.4f} + "
                     f"{launch_latency:.4f}), capture clock arrival {path['capture_arrival']:.4f} ns (edge "
                     f"{path['capture_edge']:.4f} + {capture_latency:.4f}), skew {capture_latency - launch_latency:+.4f}")
    lines += [f"     data path {path['cell_delay'] + path['wire_delay']:.4f} ns: cells {path['cell_delay']:.4f} ns "
             f"({path['cells']} arcs), wires {path['wire_delay']:.4f} ns"]
    if path["largest_cell"]:
        stage = path["largest_cell"]
        lines.append(f"     largest cell arc {stage['delay']:.4f} ns at {stage['pin']} ({stage['cell']})")
    if path["largest_wire"]:
        stage = path["largest_wire"]
        lines.append(f"     largest wire {stage['delay']:.4f} ns into {stage['pin']} ({stage['cell']})")
    return lines


def excerpt(path):
    lines = ["     data path (kind, increment, time, pin):"]
    for stage in path["stages"]:
        lines.append(f"       {stage['kind']:4s} {stage['delay']:8.4f} {stage['time']:9.4f} {stage['edge']} "
                     f"{stage['pin']} ({stage['cell']})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", action="append", required=True, help="LEVEL:MODE:CORNER:FILE")
    parser.add_argument("--count", type=int, default=3, help="paths a report")
    parser.add_argument("--count-of", action="append", default=[], help="MODE=N, paths a report of that mode")
    parser.add_argument("--signoff", help="folder of the sign-off runs (build/signoff)")
    parser.add_argument("--excerpt", type=int, default=1, help="paths a report shown stage by stage")
    parser.add_argument("--run", default="unnamed", help="the run's name, for the first line")
    args = parser.parse_args()

    print(f"Written by scripts/release_paths.py (make release-paths) from the sign-off runs of run {args.run}.")
    print("Paths from sta on each level's sign-off netlist and parasitics; 'wire' is the increment at an")
    print("input pin, 'cell' the arc to the output pin after it (a port's line is its driver).")
    print()

    counts = {}
    for item in args.count_of:
        mode, count = item.split("=")
        counts[mode] = int(count)

    status = 0
    for entry in args.report:
        try:
            level, mode, corner, file = entry.split(":", 3)
            paths = read_report(file)[: counts.get(mode, args.count)]
            check = "setup" if corner == "slow" else "hold"
            print(f"{level} {mode} {check} at {CORNERS[corner]}, {len(paths)} worst endpoints")
            if args.signoff:
                figure = signoff_slack(args.signoff, level, mode, corner)
                difference = paths[0]["slack"] - figure
                verdict = "agrees" if abs(difference) <= AGREEMENT_NS else "DIFFERS"
                print(f"  worst {paths[0]['slack']:+.4f} ns, sign-off {figure:+.4f} ns: {verdict} "
                      f"({difference * 1000:+.1f} ps)")
                if verdict != "agrees":
                    status = 1
            for index, path in enumerate(paths, 1):
                print("\n".join(describe(index, path)))
                if index <= args.excerpt:
                    print("\n".join(excerpt(path)))
            print()
        except (Unreadable, OSError, ValueError, KeyError) as error:
            print(f"FAIL  {entry}: {error}")
            status = 1
    print("PATHS PASS" if status == 0 else "PATHS FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
