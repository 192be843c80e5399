#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_report.py    Activity window and summary of the hand-off views
# ------------------------------------------------------------------------------

import argparse
import collections
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


# ==============================================================================
# Activity window
# ==============================================================================

# The power check counts toggles over the window its configuration names,
# and over the whole run when it names none, as for the top's power virus.
# The bench's own window figures are printed for reference.
def window(args):
    signoff = Path(args.signoff)
    report = json.loads((signoff / "report.json").read_text())
    power = report["checks"].get("power")
    if not power or power.get("status") != "pass":
        fail(f"the power check of {signoff} did not pass")
    workload = report["figures"].get("workload_ns")
    if workload is None:
        fail(f"{signoff}/report.json has no workload_ns")
    total = next((item["text"] for item in power["items"] if item["name"] == "total"), "")
    start, end = 0.0, workload
    for note in power.get("notes", []):
        counted = re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note)
        if counted:
            start, end = float(counted.group(1)), float(counted.group(2))

    command = (signoff / "activity" / "run.log.cmd").read_text().split()
    plusargs = [word for word in command if word.startswith("+") and not word.startswith(("+so_", "+verilator"))]
    log = (signoff / "activity" / "run.log").read_text()
    clocks = re.findall(r"SIGNOFF clock (\S+) ([\d.]+) (\d+)", log)
    figures = dict(re.findall(r"FIGURE (\S+) (\S+)", log))
    if abs(end - start - workload) > 0.01:
        fail(f"window {start} to {end} ns does not match workload_ns {workload}")

    # The activity names the pins of the netlist that sign-off simulated
    simulated = signoff / "layout" / "final.v"
    if not simulated.is_file() or simulated.read_bytes() != Path(args.netlist).read_bytes():
        fail(f"{simulated} is not {args.netlist}, so the activity names another netlist's pins")

    lines = [
        "# Power-virus activity of trb_top, as the power sign-off counted it",
        f"file               {args.name}",
        "format             Tcl for OpenSTA: per pin and port, toggles per second and fraction of time high,",
        "                   applied with sta::set_power_pin_activity and sta::set_power_input_port_activity",
        f"netlist            {Path(args.netlist).name}, the netlist that sign-off simulated",
        f"workload           {' '.join(plusargs)}",
        f"window_start_ns    {start:.3f}",
        f"window_end_ns      {end:.3f}",
        f"window_ns          {end - start:.3f}",
    ]
    for name, period, cycles in clocks:
        lines.append(f"clock              {name} {float(period):g} ns, {cycles} cycles in the run")
    lines.append(f"power              {total}")
    for name in ("power_window_start_ns", "power_window_end_ns"):
        if name in figures:
            lines.append(f"bench_{name:24s} {figures[name]} (printed by the bench, not applied by the power check)")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"WINDOW  {start:g} to {end:g} ns of the run {' '.join(plusargs)}")


# ==============================================================================
# Summary
# ==============================================================================

def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def pin_table(pins_file):
    rows = []
    die = None
    for line in Path(pins_file).read_text().splitlines():
        if line.startswith("# die"):
            die = [float(value) for value in line.split()[2:6]]
            continue
        if line.startswith("#"):
            continue
        name, edge, layer, *box = line.split()
        rows.append((name, edge, layer, [float(value) for value in box]))
    if die is None or not rows:
        fail(f"{pins_file} holds no die or no pins")
    return die, rows


def summary(args):
    handoff = Path(args.handoff)
    die, rows = pin_table(args.pins)
    out = ["trb_top hand-off views", "======================", ""]
    out += [f"top database    {args.top}", f"slice database  {args.slice}", ""]
    out.append(f"Outline: die {die[2]:.2f} x {die[3]:.2f} um.")
    gds_log = (handoff / "logs" / "gds.log").read_text()
    extent = re.search(r"drawn from \S+ \S+ to \S+ \S+ um", gds_log)
    if extent:
        out.append(f"The layout is {extent.group(0)}.")
    out.append("")

    signals = [row for row in rows if row[0] not in ("VDD", "VSS")]
    out += ["Signal pins by edge", ""]
    out.append(f"{'edge':6s} {'layer':8s} {'pins':>5s}  {'from (um)':>10s} {'to (um)':>10s}  {'pitch (um)':>10s}  pins")
    groups = collections.defaultdict(list)
    for name, edge, layer, box in signals:
        groups[(edge, layer)].append((name, box))
    for (edge, layer), members in sorted(groups.items()):
        along = sorted((box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
                       for _, box in members)
        steps = [round(b - a, 3) for a, b in zip(along, along[1:])]
        pitch = f"{min(steps):.2f}" if steps else "-"
        buses = collections.Counter(bus_name(name) for name, _ in members)
        names = ", ".join(f"{bus}[{count}]" if count > 1 else bus for bus, count in sorted(buses.items()))
        out.append(f"{edge:6s} {layer:8s} {len(members):5d}  {along[0]:10.2f} {along[-1]:10.2f}  {pitch:>10s}  {names}")
    out.append(f"{'total':15s} {len(signals):5d}")
    out.append("")

    out += ["Supply pins", ""]
    for rail in ("VDD", "VSS"):
        shapes = [row for row in rows if row[0] == rail]
        taps = [row for row in shapes if row[1] == "inside" and row[2] == "TopMetal2"]
        for _, _, layer, box in sorted(taps, key=lambda row: (row[3][1], row[3][0])):
            side = "north" if box[1] > die[3] / 2 else "south"
            out.append(f"{rail} tap  {layer}  {side:5s}  x {box[0]:8.2f} to {box[2]:8.2f}  y {box[1]:8.2f} to {box[3]:8.2f}"
                       f"  {box[2] - box[0]:5.2f} x {box[3] - box[1]:4.2f} um")
        edges = collections.Counter((row[1], row[2]) for row in shapes if row not in taps)
        for (edge, layer), count in sorted(edges.items()):
            out.append(f"{rail} also {count} {layer} shapes on the {edge} edge, where the grid's straps end")
    out.append("")

    out += ["Views", ""]
    for path in sorted(handoff.iterdir()):
        if path.is_file() and path.name != "summary.txt":
            out.append(f"{path.stat().st_size:>13,d}  {path.name}")
        elif path.is_dir() and path.name != "logs":
            files = [item for item in path.rglob("*") if item.is_file()]
            size = sum(item.stat().st_size for item in files)
            out.append(f"{size:>13,d}  {path.name}/ ({len(files)} files)")
    out.append("")

    out += ["Timing model corners", ""]
    for lib in sorted(handoff.glob("trb_top_*.lib")):
        text = lib.read_text()[:4000]
        values = {key: re.search(rf"{key}\s*:\s*([\d.-]+)", text) for key in ("nom_process", "nom_voltage", "nom_temperature")}
        if not all(values.values()):
            fail(f"{lib} has no nominal conditions")
        out.append(f"{lib.name:20s} {float(values['nom_voltage'].group(1)):.2f} V, "
                   f"{float(values['nom_temperature'].group(1)):g} C, written in mode {args.mode}")
    out.append("Each corner reads its own extraction at sign-off's capacitance: 1.12 times the nominal at slow,")
    out.append("0.88 times it at fast, the nominal at typical.")
    out.append("")

    out += ["Checks", ""]
    kept = re.compile(r"^(GDS (PASS|FAIL)|GDS  (flow's|trb_top)|ABSTRACT|SDC |WINDOW|handoff liberty"
                      r"|MODEL \S+ \S+ (PASS|FAIL|\d+ port checks)|handoff-compare)")
    for name in ("gds", "abstract", "sdc_func", "sdc_shift", "sdc_mbist", "liberty_slow", "liberty_typ",
                 "liberty_fast", "activity", "compare"):
        log = handoff / "logs" / f"{name}.log"
        if not log.is_file():
            fail(f"{log} is missing")
        out += [line for line in log.read_text().splitlines() if kept.match(line)]
    (handoff / "summary.txt").write_text("\n".join(out) + "\n")
    print("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description="Hand-off reports")
    commands = parser.add_subparsers(dest="command", required=True)
    activity = commands.add_parser("window")
    activity.add_argument("--signoff", required=True)
    activity.add_argument("--name", required=True)
    activity.add_argument("--netlist", required=True)
    activity.add_argument("--out", required=True)
    report = commands.add_parser("summary")
    for option in ("--handoff", "--pins", "--top", "--slice", "--mode"):
        report.add_argument(option, required=True)
    args = parser.parse_args()
    window(args) if args.command == "window" else summary(args)


if __name__ == "__main__":
    main()
